# stepping A1 on the routed A0 netlist of either revision; its names are those of the
# base's synthesis, which the poison ECO kept

# the ID term joins bit 1 at the read multiplexer's last AND term, whose enable it shares,
# rather than at the register input, whose net runs on M6

set metal_edits {
  {spare walk OR2x2_ASAP7_75t_L {A net15994 B _051005_} a1_queue_empty}
  {loads net15994 a1_queue_empty}
  {rewire _086723_ A2 _051005_}
  {rewire _086723_ B3 _051003_}
  {rewire _058457_ A3 _022086_}
  {spare merge OR2x2_ASAP7_75t_L {A _022092_ B _021501_} a1_id_bit1}
  {loads _022092_ a1_id_bit1}
}
