# Slice trial: stall raised after a command that the slice cannot take

# New registers
register trial_refused_delay*

# Registers whose next state changes
endpoint stall

# The kept released next state of stall is the net at its D pin in the base
cut stall_base stall/D
