package pae_ref_model;
  // The model takes only widths and the entry and lane job layouts from the
  // RTL package. The packet kinds, the register addresses and the count limit
  // are its own, below, so that a fault in the RTL package's codes shows at
  // the ports.
  import pae_pkg::PACKET_W;
  import pae_pkg::PTAG_W;
  import pae_pkg::BANKS;
  import pae_pkg::BANK_W;
  import pae_pkg::INDEX_W;
  import pae_pkg::SLICE_W;
  import pae_pkg::VTAG_W;
  import pae_pkg::OFFSET_W;
  import pae_pkg::STAMP_W;
  import pae_pkg::COUNT_W;
  import pae_pkg::S1_W;
  import pae_pkg::S2_W;
  import pae_pkg::entry_t;
  import pae_pkg::lane_job_t;

  // PACKET KINDS
  // Interface document, sections Packets and Records
  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [1:0] KIND_RESIDUAL = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;

  // REGISTER MAP
  // Registers and output document, section Register map
  localparam logic [7:0] REG_VOXEL_SHIFT = 8'h00;
  localparam logic [7:0] REG_SLICE_ID = 8'h01;
  localparam logic [7:0] REG_MIN_POINTS = 8'h02;
  localparam logic [7:0] REG_PLANE_GATE = 8'h03;
  localparam logic [7:0] REG_DIST_GATE = 8'h04;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h05;
  localparam logic [7:0] REG_REPLACE_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_COMMAND = 8'h08;
  localparam logic [7:0] REG_EPOCH = 8'h09;
  localparam logic [7:0] REG_IDENT = 8'h0A;
  localparam logic [7:0] REG_POINTS_IN = 8'h10;
  localparam logic [7:0] REG_SLICE_DROPS = 8'h11;
  localparam logic [7:0] REG_RESERVED_DROPS = 8'h12;
  localparam logic [7:0] REG_ISSUE_WAIT = 8'h13;
  localparam logic [7:0] REG_ISSUED = 8'h14;
  localparam logic [7:0] REG_REPLACED = 8'h15;
  localparam logic [7:0] REG_MISS_DROPS = 8'h16;
  localparam logic [7:0] REG_COUNT_FAILS = 8'h17;
  localparam logic [7:0] REG_PLANE_FAILS = 8'h18;
  localparam logic [7:0] REG_DIST_FAILS = 8'h19;
  localparam logic [7:0] REG_RECORDS = 8'h1A;

  // COUNT LIMIT
  // Fold document: an entry's count saturates at 1,023
  localparam logic [9:0] COUNT_MAX = 10'd1023;

  // HASH
  localparam logic [33:0] HASH_CX = 34'h2_2100_0001;
  localparam logic [33:0] HASH_CY = 34'h3_BFF7_0001;
  localparam logic [33:0] HASH_CZ = 34'h3_0400_1001;

  typedef struct packed {
    logic [SLICE_W-1:0]  slice;
    logic [BANK_W-1:0]   bank;
    logic [INDEX_W-1:0]  index;
    logic [VTAG_W-1:0]   tag;
    logic [OFFSET_W-1:0] ox;
    logic [OFFSET_W-1:0] oy;
    logic [OFFSET_W-1:0] oz;
  } voxel_t;

  function automatic logic [33:0] hash_keys(logic [15:0] kx, logic [15:0] ky, logic [15:0] kz);
    logic [33:0] px;
    logic [33:0] py;
    logic [33:0] pz;
    px = 34'(kx) * HASH_CX;
    py = 34'(ky) * HASH_CY;
    pz = 34'(kz) * HASH_CZ;
    return px ^ py ^ pz;
  endfunction

  function automatic logic [23:0] shift_coord(logic [23:0] coord, logic [4:0] shift);
    return 24'($signed(coord) >>> (shift - 5'd8));
  endfunction

  function automatic voxel_t hash_point(logic [23:0] x, logic [23:0] y, logic [23:0] z, logic [4:0] shift);
    logic [23:0] tx;
    logic [23:0] ty;
    logic [23:0] tz;
    logic [33:0] h;
    voxel_t v;
    tx = shift_coord(x, shift);
    ty = shift_coord(y, shift);
    tz = shift_coord(z, shift);
    h = hash_keys(tx[23:8], ty[23:8], tz[23:8]);
    v.slice = h[33:31];
    v.bank = h[30:28];
    v.index = h[27:20];
    v.tag = h[19:0];
    v.ox = tx[7:0];
    v.oy = ty[7:0];
    v.oz = tz[7:0];
    return v;
  endfunction

  // LANE
  typedef enum int {
    LANE_PASS,
    LANE_COUNT_FAIL,
    LANE_PLANE_FAIL,
    LANE_DIST_FAIL
  } lane_outcome_e;

  typedef struct {
    lane_outcome_e outcome;
    logic [PACKET_W-1:0] record;
  } lane_result_t;

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic longint int_sqrt(longint value);
    longint root;
    longint step;
    root = 0;
    for (int b = 20; b >= 0; b--) begin
      step = root + (longint'(1) << b);
      if (step * step <= value)
        root = step;
    end
    return root;
  endfunction

  function automatic longint magnitude(longint value);
    return value >= 0 ? value : -value - 1;
  endfunction

  function automatic longint clamp16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Symmetric 3x3 as xx, yy, zz, xy, xz, yz
  typedef longint sym_t [6];

  function automatic int normalize(ref sym_t m);
    longint any;
    int shift;
    any = 0;
    for (int i = 0; i < 6; i++)
      any = any | magnitude(m[i]);
    shift = bit_length(any) - 15;
    if (shift < 0)
      shift = 0;
    for (int i = 0; i < 6; i++)
      m[i] = m[i] >>> shift;
    return shift;
  endfunction

  function automatic void square(ref sym_t m);
    sym_t p;
    p[0] = m[3] * m[3] + m[4] * m[4] + m[0] * m[0];
    p[1] = m[3] * m[3] + m[5] * m[5] + m[1] * m[1];
    p[2] = m[4] * m[4] + m[5] * m[5] + m[2] * m[2];
    p[3] = m[3] * (m[0] + m[1]) + m[4] * m[5];
    p[4] = m[4] * (m[0] + m[2]) + m[3] * m[5];
    p[5] = m[5] * (m[1] + m[2]) + m[3] * m[4];
    m = p;
  endfunction

  typedef struct {
    longint sigma2;
    longint bound;
    longint trace;
    longint w;
    longint lambda;
    longint q;
    longint r;
    longint distance;
    longint normal [3];
    bit     saturated;                  // a normal component was clamped
    longint full_trace;                 // T, before the block shift
    int     block_shift;
    int     shifts [4];                 // NORM shift of the adjugate and of each squaring
  } lane_trace_t;

  // Plane fit, gates and record of one lane job
  function automatic lane_result_t lane_solve(lane_job_t job, logic [COUNT_W-1:0] min_points,
                                              logic [15:0] plane_gate, logic [23:0] dist_gate,
                                              output lane_trace_t info);
    lane_result_t result;
    longint n;
    longint s [3];
    longint o [3];
    longint a [6];
    longint c [3];
    longint big;
    sym_t m;
    longint cov [3][3];
    longint tr;
    longint sigma2;
    longint bound;
    int shift;
    int axis;
    longint v [3];
    longint w;
    longint u [3];
    longint g;
    longint k [3];
    longint lambda;
    longint q;
    longint r_term;
    longint d;
    longint quotient;
    longint signed_distance;
    bit planar;

    // Covariance
    n = longint'(job.count);
    s[0] = longint'(job.s1x);
    s[1] = longint'(job.s1y);
    s[2] = longint'(job.s1z);
    o[0] = longint'(job.ox);
    o[1] = longint'(job.oy);
    o[2] = longint'(job.oz);
    a[0] = n * longint'(job.sxx) - s[0] * s[0];
    a[1] = n * longint'(job.syy) - s[1] * s[1];
    a[2] = n * longint'(job.szz) - s[2] * s[2];
    a[3] = n * longint'(job.sxy) - s[0] * s[1];
    a[4] = n * longint'(job.sxz) - s[0] * s[2];
    a[5] = n * longint'(job.syz) - s[1] * s[2];
    for (int i = 0; i < 3; i++)
      c[i] = n * o[i] - s[i];
    big = a[0] + a[1] + a[2];
    shift = bit_length(big) - 15;
    if (shift < 0)
      shift = 0;
    info.full_trace = big;
    info.block_shift = shift;
    for (int i = 0; i < 6; i++)
      a[i] = a[i] >>> shift;
    tr = a[0] + a[1] + a[2];
    cov[0][0] = a[0];
    cov[1][1] = a[1];
    cov[2][2] = a[2];
    cov[0][1] = a[3];
    cov[1][0] = a[3];
    cov[0][2] = a[4];
    cov[2][0] = a[4];
    cov[1][2] = a[5];
    cov[2][1] = a[5];

    // Adjugate
    m[0] = a[1] * a[2] - a[5] * a[5];
    m[1] = a[0] * a[2] - a[4] * a[4];
    m[2] = a[0] * a[1] - a[3] * a[3];
    m[3] = a[4] * a[5] - a[3] * a[2];
    m[4] = a[3] * a[5] - a[4] * a[1];
    m[5] = a[3] * a[4] - a[0] * a[5];
    sigma2 = m[0] + m[1] + m[2];
    bound = 2 * tr + 8;
    info.shifts[0] = normalize(m);

    // Three squarings
    for (int i = 0; i < 3; i++) begin
      square(m);
      info.shifts[i + 1] = normalize(m);
    end

    // Eigenvector
    if (m[0] >= m[1] && m[0] >= m[2])
      axis = 0;
    else if (m[1] >= m[2])
      axis = 1;
    else
      axis = 2;
    case (axis)
      0: begin
        v[0] = m[0];
        v[1] = m[3];
        v[2] = m[4];
      end
      1: begin
        v[0] = m[3];
        v[1] = m[1];
        v[2] = m[5];
      end
      default: begin
        v[0] = m[4];
        v[1] = m[5];
        v[2] = m[2];
      end
    endcase
    w = v[0] * v[0] + v[1] * v[1] + v[2] * v[2];

    // Normal
    u[0] = 0;
    u[1] = 0;
    u[2] = 0;
    info.saturated = 0;
    if (w > 0) begin
      int e;
      int r;
      int h;
      longint xn;
      longint index;
      longint y0;
      longint t1;
      longint t2;
      longint t3;
      longint y1;
      longint p;
      e = bit_length(w);
      r = (32 - e) >> 1;
      xn = (w << (2 * r)) & 64'hFFFF_FFFF;
      index = xn >> 25;
      y0 = int_sqrt((longint'(1) << 36) / (2 * index + 1));
      t1 = y0 * y0;
      t2 = (xn >> 16) * (t1 >> 14);
      t3 = 3 * (longint'(1) << 30) - t2;
      y1 = (y0 * (t3 >>> 16)) >>> 15;
      h = 14 - r;
      for (int i = 0; i < 3; i++) begin
        p = v[i] * y1;
        if (h >= 0)
          p = p + (longint'(1) << h);
        u[i] = clamp16(p >>> (h + 1));
        if (u[i] != p >>> (h + 1))
          info.saturated = 1;
      end
    end

    // Smallest eigenvalue
    for (int i = 0; i < 3; i++) begin
      g = cov[i][0] * u[0] + cov[i][1] * u[1] + cov[i][2] * u[2];
      k[i] = g >>> 15;
    end
    lambda = (u[0] * k[0] + u[1] * k[1] + u[2] * k[2]) >>> 15;
    if (lambda < 0)
      lambda = 0;
    if (lambda > tr)
      lambda = tr;
    q = lambda * (tr - lambda);
    r_term = sigma2 - q;

    // Distance
    d = u[0] * c[0] + u[1] * c[1] + u[2] * c[2];
    quotient = 0;
    if (n > 0)
      quotient = (((d >= 0 ? d : -d) + 64 * n) >> 7) / n;
    signed_distance = d >= 0 ? quotient : -quotient;

    // Gates
    planar = w > 0 && r_term > bound && 4096 * q <= longint'(plane_gate) * r_term;
    if (job.count < min_points)
      result.outcome = LANE_COUNT_FAIL;
    else if (!planar)
      result.outcome = LANE_PLANE_FAIL;
    else if (quotient > longint'(dist_gate))
      result.outcome = LANE_DIST_FAIL;
    else
      result.outcome = LANE_PASS;
    result.record = '0;
    result.record[95:94] = KIND_RESIDUAL;
    result.record[91:72] = job.point_tag;
    result.record[71:48] = 24'(signed_distance);
    result.record[47:32] = 16'(u[0]);
    result.record[31:16] = 16'(u[1]);
    result.record[15:0] = 16'(u[2]);

    info.sigma2 = sigma2;
    info.bound = bound;
    info.trace = tr;
    info.w = w;
    info.lambda = lambda;
    info.q = q;
    info.r = r_term;
    info.distance = signed_distance;
    info.normal = u;
    return result;
  endfunction

  // SLICE
  class slice_model;
    int lanes;
    entry_t map [BANKS][1 << INDEX_W];

    logic [4:0]         voxel_shift;
    logic [SLICE_W-1:0] slice_id;
    logic [COUNT_W-1:0] min_points;
    logic [15:0]        plane_gate;
    logic [23:0]        dist_gate;
    logic [STAMP_W-1:0] age_limit;
    logic [STAMP_W-1:0] epoch;

    logic [31:0] points_in;
    logic [31:0] slice_drops;
    logic [31:0] reserved_drops;
    logic [31:0] issued;
    logic [31:0] replaced;
    logic [31:0] count_fails;
    logic [31:0] plane_fails;
    logic [31:0] dist_fails;
    logic [31:0] records;

    bit          last_job;               // the last packet gave a lane job
    lane_result_t last_lane;
    lane_trace_t last_trace;

    function new(int lane_count = 2);
      lanes = lane_count;
      core_reset();
    endfunction

    function slice_model copy();
      slice_model twin;
      twin = new this;
      return twin;
    endfunction

    function void clear_map();
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < (1 << INDEX_W); i++)
          map[b][i] = '0;
    endfunction

    function void core_reset();
      voxel_shift = 5'd10;
      slice_id = '0;
      min_points = 10'd5;
      plane_gate = 16'h0100;
      dist_gate = 24'h000400;
      age_limit = 15'd16;
      epoch = '0;
      points_in = '0;
      slice_drops = '0;
      reserved_drops = '0;
      issued = '0;
      replaced = '0;
      count_fails = '0;
      plane_fails = '0;
      dist_fails = '0;
      records = '0;
      last_job = 0;
      clear_map();
    endfunction

    function logic [STAMP_W-1:0] age_of(entry_t entry);
      return epoch - entry.stamp;
    endfunction

    function void sweep();
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < (1 << INDEX_W); i++)
          if (map[b][i].valid && age_of(map[b][i]) > age_limit)
            map[b][i].valid = 1'b0;
    endfunction

    function void write_reg(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_VOXEL_SHIFT: begin
          if (data[4:0] < 5'd8)
            voxel_shift = 5'd8;
          else if (data[4:0] > 5'd16)
            voxel_shift = 5'd16;
          else
            voxel_shift = data[4:0];
          clear_map();
        end
        REG_SLICE_ID: begin
          slice_id = data[2:0];
          clear_map();
        end
        REG_MIN_POINTS: min_points = data[9:0];
        REG_PLANE_GATE: plane_gate = data[15:0];
        REG_DIST_GATE: dist_gate = data[23:0];
        REG_AGE_LIMIT: age_limit = data[14:0];
        REG_COMMAND: begin
          if (data[1]) epoch = epoch + 1'b1;
          if (data[0]) clear_map();
          else if (data[1]) sweep();
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] read_reg(logic [7:0] address);
      case (address)
        REG_VOXEL_SHIFT: return 32'(voxel_shift);
        REG_SLICE_ID: return 32'(slice_id);
        REG_MIN_POINTS: return 32'(min_points);
        REG_PLANE_GATE: return 32'(plane_gate);
        REG_DIST_GATE: return 32'(dist_gate);
        REG_AGE_LIMIT: return 32'(age_limit);
        REG_EPOCH: return 32'(epoch);
        REG_IDENT: return 32'h50AE_0100 + 32'(lanes);
        REG_POINTS_IN: return points_in;
        REG_SLICE_DROPS: return slice_drops;
        REG_RESERVED_DROPS: return reserved_drops;
        REG_ISSUED: return issued;
        REG_REPLACED: return replaced;
        REG_COUNT_FAILS: return count_fails;
        REG_PLANE_FAILS: return plane_fails;
        REG_DIST_FAILS: return dist_fails;
        REG_RECORDS: return records;
        default: return '0;
      endcase
    endfunction

    // Fold of one point into its entry, and the lane job it may send
    function void fold_point(voxel_t v, bit fold, bit associate, logic [PTAG_W-1:0] point_tag,
                             ref logic [PACKET_W-1:0] out[$]);
      entry_t entry;
      lane_job_t job;
      bit hit;
      bit kept;

      issued = issued + 1'b1;
      if (!fold && !associate)
        return;

      entry = map[v.bank][v.index];
      hit = entry.valid && entry.tag == v.tag;
      kept = hit;

      // Fold
      if (fold && hit) begin
        entry.stamp = epoch;
        if (entry.count != COUNT_MAX) begin
          entry.count = entry.count + 1'b1;
          entry.s1x = entry.s1x + S1_W'(v.ox);
          entry.s1y = entry.s1y + S1_W'(v.oy);
          entry.s1z = entry.s1z + S1_W'(v.oz);
          entry.sxx = entry.sxx + S2_W'(v.ox * v.ox);
          entry.syy = entry.syy + S2_W'(v.oy * v.oy);
          entry.szz = entry.szz + S2_W'(v.oz * v.oz);
          entry.sxy = entry.sxy + S2_W'(v.ox * v.oy);
          entry.sxz = entry.sxz + S2_W'(v.ox * v.oz);
          entry.syz = entry.syz + S2_W'(v.oy * v.oz);
        end
      end else if (fold && (!entry.valid || age_of(entry) > age_limit)) begin
        entry.valid = 1'b1;
        entry.tag = v.tag;
        entry.stamp = epoch;
        entry.count = 10'd1;
        entry.s1x = S1_W'(v.ox);
        entry.s1y = S1_W'(v.oy);
        entry.s1z = S1_W'(v.oz);
        entry.sxx = S2_W'(v.ox * v.ox);
        entry.syy = S2_W'(v.oy * v.oy);
        entry.szz = S2_W'(v.oz * v.oz);
        entry.sxy = S2_W'(v.ox * v.oy);
        entry.sxz = S2_W'(v.ox * v.oz);
        entry.syz = S2_W'(v.oy * v.oz);
        replaced = replaced + 1'b1;
        kept = 1;
      end
      map[v.bank][v.index] = entry;

      // Associate, only when the entry now holds this voxel
      if (!associate || !kept)
        return;
      last_job = 1;
      job.point_tag = point_tag;
      job.ox = v.ox;
      job.oy = v.oy;
      job.oz = v.oz;
      job.count = entry.count;
      job.s1x = entry.s1x;
      job.s1y = entry.s1y;
      job.s1z = entry.s1z;
      job.sxx = entry.sxx;
      job.syy = entry.syy;
      job.szz = entry.szz;
      job.sxy = entry.sxy;
      job.sxz = entry.sxz;
      job.syz = entry.syz;
      last_lane = lane_solve(job, min_points, plane_gate, dist_gate, last_trace);
      case (last_lane.outcome)
        LANE_COUNT_FAIL: count_fails = count_fails + 1'b1;
        LANE_PLANE_FAIL: plane_fails = plane_fails + 1'b1;
        LANE_DIST_FAIL: dist_fails = dist_fails + 1'b1;
        default: begin
          records = records + 1'b1;
          out.push_back(last_lane.record);
        end
      endcase
    endfunction

    // One packet in arrival order; records and read answers go to out
    function void step(logic [PACKET_W-1:0] packet, ref logic [PACKET_W-1:0] out[$]);
      voxel_t v;
      logic [PACKET_W-1:0] answer;

      last_job = 0;
      case (packet[95:94])
        KIND_POINT: begin
          points_in = points_in + 1'b1;
          v = hash_point(packet[23:0], packet[47:24], packet[71:48], voxel_shift);
          if (v.slice != slice_id)
            slice_drops = slice_drops + 1'b1;
          else
            fold_point(v, packet[93], packet[92], packet[91:72], out);
        end
        KIND_WRITE: write_reg(packet[87:80], packet[31:0]);
        KIND_READ: begin
          answer = '0;
          answer[95:94] = KIND_RESPONSE;
          answer[87:80] = packet[87:80];
          answer[31:0] = read_reg(packet[87:80]);
          out.push_back(answer);
        end
        default: reserved_drops = reserved_drops + 1'b1;
      endcase
    endfunction
  endclass

endpackage
