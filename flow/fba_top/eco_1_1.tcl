# the flow control's hold now needs direct mode for the sites' stat_hold, and the FIFO holds at 6 entries, not 4
set eco_registers {u_flow_ctrl.hold_q u_beat_fifo.hold_q}
