# The router, run on a routed database, stopped with DRT-1231 (a pin without
# an access point) on nets that no change had come near: on r18's repair
# stage at the SE pins of lane u_m2.carry[26] and u_queue.entry[1780], and,
# once the nets of every cell beside a change and every net that reaches an
# SE pin had lost their wires, at the D pin of lane u_matrix.q[27] in the
# third pass. Every signal net therefore loses its wires and is routed again
# from the guides of the incremental global route, which the unchanged nets
# keep from the route stage.
proc clear_signal_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 985 "$cleared nets lose their wires and are routed again from their guides."
}
