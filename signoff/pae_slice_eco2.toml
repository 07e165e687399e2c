include = "signoff/pae_slice_eco2.limits.toml"
design = "build/eco/eco2/design.json"

[vars]
variant = "eco2"
start = "eco1"

[files]
synth = "build/flow/results/asap7/pae_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pae_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/pae_slice/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.*"]
to = ["u_ingest.u_wptr_sync.*", "u_ingest.u_rptr_sync.*"]
reason = "FIFO pointers in Gray code, each bit through its own pae_sync; named by the synchronizers, since synthesis may take the top Gray bit from the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.open_core", "u_resets.*"]
to = ["u_ingest.u_open_sync.*", "u_resets.u_request.*", "u_resets.u_ack.*"]
reason = "levels held for many cycles: the map-ready open, and the reset request and acknowledge of the FIFO handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.g_slot[*].data"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "port resets, asserted asynchronously and released by a pae_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test mode takes the port resets past the synchronizers, so scan controls every reset"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["res_data[95]", "res_data[93]", "res_data[92]"]
reason = "the record kind is 0 or 1, so bit 95 is always 0, and bits 93:92 are 0 in both kinds (interface document, section Records, and register document, section Read answers)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# POWER
[power]
workload = "test=workload"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco2/pae_slice.lef"
built = "build/views/$variant/pae_slice.lef"

[[rebuilt]]
committed = "views/eco2/pae_slice_*.lib"
built = "build/views/$variant/pae_slice_*.lib"

[[rebuilt]]
committed = "views/eco2/pae_slice_pins.csv"
built = "build/views/$variant/pae_slice_pins.csv"

# FROZEN LAYOUT
# The revision is an edit of the routed database of the first revision. Pins,
# their order, the outline and the clock tree stay as they were. The flops
# that the revision adds are the only new clock sinks.
[frozen]
start = "build/flow/results/asap7/pae_slice/$start/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.dropped*", "u_regs.drop_count*", "u_regs.drop_held*", "u_fold.evt_drop*"]
reason = "the dropped flag, the 16-bit dropped-point count (MISS_DROPS, 0x16), the held drop event and the drop event are new in revision 3, and their flops are new sinks on existing clock leaves"

# ECO SIZE
# The specification allows each revision to add or move at most 300 cells.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
