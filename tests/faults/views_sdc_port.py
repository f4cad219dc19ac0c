#!/usr/bin/env python3
# deliberate test bug: the view SDC loads a port rx_x[0] that the block does not have
from pathlib import Path

sdc = Path("build/views/olingo_cse.sdc")
text = sdc.read_text()
old = "set_load -pin_load 0.0100 [get_ports {rx_i[0]}]"
assert old in text
sdc.write_text(text.replace(old, old.replace("rx_i[0]", "rx_x[0]")))
