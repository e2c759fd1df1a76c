# Nets with more loads than PORT_MAX_FANOUT are split in the first repair.
# One read select of the TX crossing FIFO, 113 loads on one buffer, met the
# slew limit with placement estimates (159.5 ps at its far loads) and missed
# it at FF on the routed layout (328.6 ps against 320 ps), because the wire's
# resistance, not its driver, set the slew (runs/ct_port/eco_slew.rst).
# The limit holds in this stage's session only: the stages after it load the
# SDC again, and sign-off's constraints do not carry it.
set_max_fanout $::env(PORT_MAX_FANOUT) [current_design]
