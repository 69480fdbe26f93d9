# Registers of the table lock's terms, by their RTL names. A request_t is packed with packet at
# bit 51, warp at 50 to 49, the address from 48 to 25 (register number at 29 to 25), the swizzle
# and bank_layout below.
issue u_request_pipe.request_valid_q u_request_pipe.request_q[51]
warp u_request_pipe.request_q[49] u_request_pipe.request_q[50]
code1 u_request_pipe.request_q[26]
protect u_config_decoder.protect_q[0] u_config_decoder.protect_q[1] u_config_decoder.protect_q[2] u_config_decoder.protect_q[3]
