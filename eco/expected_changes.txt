# Endpoints whose next state the functional ECO may change, as patterns over register names and clock gates
# (a gate is named after the first register that it clocks)
u_deskew\..*_reg
pair_(edge|marker|align|start|stop)_reg
u_lane[01]_buffer\.(read_index|read_address)\[\d+\]_reg
lane[01]_head_valid_reg
gate:lane[01]_head\[\d+\]_reg
gate:u_record_decode\.(offset|guard|max_step)\[\d+\]_reg
u_lane[01]_buffer\.gen_read_pointer_sync\[\d\]\.u_read_pointer_sync\.d_reg
enable_reg
