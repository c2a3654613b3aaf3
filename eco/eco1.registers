# Registers of release 1.0 whose next state the patch changes

# ERROR_ACCESS is read at 0x18, which is now a register
u_ring.response_data_q[*
u_ring.response_header_q[16]*

# The toggle record is held at zero under the core-reset mask, and the echo comes from it
u_ring.event_toggle_seen_q[*
u_ring.u_event_echo_sync.stage1_q[*
