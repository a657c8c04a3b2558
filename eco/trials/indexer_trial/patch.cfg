# Indexer trial: slice stalls seen, in status bits 3 and 4

# New registers
register u_bridge.trial_stall_seen*

# Registers whose next state changes
endpoint u_bridge.response_data[3]
endpoint u_bridge.response_data[4]

# The kept released snapshot bits are the nets at the D pins in the base
cut u_bridge.response_base[3] u_bridge.response_data[3]/D
cut u_bridge.response_base[4] u_bridge.response_data[4]/D
