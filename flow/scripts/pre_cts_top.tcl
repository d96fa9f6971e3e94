# CLOCK WIRE
# The trunk runs on M5 and above, at 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5
