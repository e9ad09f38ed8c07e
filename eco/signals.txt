# SIGNALS THAT THE ECO TAPS
# Each is proved equal to an existing net of release 1.5 by scripts/eco_nets.py. Braces name the
# Q of a register.

# The clk cycle that performs a held APB access (apb_regs, handshake on the acknowledge side)
accept = {u_apb.u_sync_request.sync_stage2} & ~{u_apb.ack} & {u_rst_core.reset_stage2} & ~(~{u_apb.access_index[0]} & {u_apb.access_index[1]} & ~{u_apb.access_index[2]} & {u_apb.access_byte_write[0]} & {u_apb.access_write_bits[0]} & {u_apb.soft_pending})
accept_n = ~({u_apb.u_sync_request.sync_stage2} & ~{u_apb.ack} & {u_rst_core.reset_stage2} & ~(~{u_apb.access_index[0]} & {u_apb.access_index[1]} & ~{u_apb.access_index[2]} & {u_apb.access_byte_write[0]} & {u_apb.access_write_bits[0]} & {u_apb.soft_pending}))

# Access index decodes
index_zero = ~{u_apb.access_index[0]} & ~{u_apb.access_index[1]} & ~{u_apb.access_index[2]}
index_low_n = ~({u_apb.access_index[0]} & {u_apb.access_index[1]})

# Core reset of the clk domain, high while rst_n holds the core
reset = ~{u_rst_core.reset_stage2}
