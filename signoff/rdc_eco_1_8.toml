include = "signoff/rdc.limits.toml"
name = "rdc-eco-1.8"
design = "eco/1.8/design.json"
patience = 3

# Release 1.8: the metal-only ECO on the routed 1.2 layout, in which one
# gate input of the relock unit moves to another existing net. The
# equivalence check holds the layout to the resynthesized 1.8 RTL.
[files]
synth = "build/eco18/synth.v"
def = "build/eco18/layout/final.def"
gds = "build/eco18/layout/final.gds"

# FROZEN
# The change is made in wires alone. Every cell, its place and the fill stay
# as in 1.2. The new wires lie on M1 to M3, so V3 and M4 and every layer
# above keep every wire and via.
[frozen]
start = "build/eco12/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_shift.sdc"]

# MACROS
# The kit's behavioural views of these ports are stubs or have other pin
# names, so the project's own models stand in for simulation.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each released through its own two-stage synchronizer"

# APB request into the core: a level of the four-phase handshake, taken by a
# two-flop synchronizer in the core.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.bus_req"]
reason = "four-phase request level, synchronized in the core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.bus_addr", "u_apb_bridge.bus_write", "u_apb_bridge.bus_wdata"]
reason = "held stable from before the request rises until the acknowledge is seen"

# Core answer back to the bridge.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bus_ack"]
reason = "four-phase acknowledge level, synchronized in the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_slverr"]
reason = "held stable while the acknowledge is up"

# Core state seen by the bridge.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_regs.irq"]
reason = "the core's synchronized reset and the interrupt level, each synchronized into pclk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has writable bits above bit 23"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a transfer on apb_psel in its idle state and holds apb_pready low until the core answers, so the access phase needs no decoding"

# ECO TARGETS
# Set from the size of the change before it was routed: no cell added,
# removed, resized or moved, and 2 changed nets (the inverted running
# register output, which gains the moved input, and the inverted busy register
# output, which loses it). A neighbour that the router moved would be over
# the bound.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

# RELEASE VIEWS
# The committed 1.8 views must equal those that make eco18-handoff writes from
# the 1.8 layout.
[[rebuilt]]
committed = "views/1.8/rdc.lef"
built = "build/eco18/views/rdc.lef"

[[rebuilt]]
committed = "views/1.8/rdc_pins.txt"
built = "build/eco18/views/rdc_pins.txt"

[[rebuilt]]
committed = "views/1.8/rdc_*.lib"
built = "build/eco18/views/rdc_*.lib"
