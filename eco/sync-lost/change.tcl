# Sync-loss flag on spare cells

# New gates, each named after the net that its output drives: the spare kind, then each input's source. A
# source is an existing net {net NAME}, the net on an existing pin {pin INSTANCE/PIN} or a new gate's output
# {gate NAME}. Inputs left out stay on their tie net, and a flip-flop keeps its clock leaf.
# The decode halves are taken from their placement buffers' outputs (net13944, net13088), which run beside cluster
# 38: on the gates' own nets (_12974_, _12991_) the nor2b_1 driving _12974_ reached 0.816 ns of slew at ss.
set metal_eco_gates {
  eco_sync_hold nor2 {A {gate u_ctm.u_config.sync_lost} B {net u_ctm.ev_sync_loss}}
  eco_sync_next nor2 {A {gate eco_sync_hold} B {net _13222_}}
  u_ctm.u_config.sync_lost sdfrtp {D {gate eco_sync_next} RESET_B {pin {u_ctm.u_config.run$_DFFE_PN0P_/RESET_B}}}
  eco_status_select_n nand2 {A {net net13944} B {net net13088}}
  eco_status_select inv {A {gate eco_status_select_n}}
  eco_status_bit_n a21oi {A1 {gate u_ctm.u_config.sync_lost} A2 {gate eco_status_select} B1 {net _13177_}}
  eco_status_bit inv {A {gate eco_status_bit_n}}
}

# Existing input pins moved onto a new gate's output
set metal_eco_moves {
  _41486_/A2 {gate eco_status_bit}
}
