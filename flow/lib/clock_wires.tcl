# Clock wires on M5
set_wire_rc -clock -layer M5
