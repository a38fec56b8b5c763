include = "signoff/rdc.limits.toml"
name = "rdc-eco"
design = "eco/design.json"
patience = 3

# Release 1.1: the functional ECO on the routed 1.0 layout. The equivalence
# check holds the layout to the resynthesized 1.1 RTL.
[files]
synth = "build/eco/synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# FROZEN
# The ECO adds cells in free sites and moves none of the 1.0 layout. The cells
# listed are those whose loads the change took away.
[frozen]
start = "build/rdc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_075429_", "_075430_", "_075431_", "_075432_", "_081682_", "_081683_",
          "_083157_", "_083158_", "_083159_", "_083160_", "_083161_"]
reason = "the old read-back and interrupt logic of the three changed registers drives nothing once they take their 1.1 logic, so it is removed"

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
# Set from the size of the change before it was routed: 79 cells of new logic
# and 96 spare cells, with room for 25 hold or repair buffers; the 11 cells
# whose loads the change removes, with room for as many buffers on the old
# nets; no start cell moved; the nets of the new cells and of the rewired
# pins (about 200) with half as many again for neighbours that the router
# may take up.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 22

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# RELEASE VIEWS
# The committed 1.1 views must equal those that make eco-handoff writes from
# the ECO layout.
[[rebuilt]]
committed = "views/1.1/rdc.lef"
built = "build/eco/views/rdc.lef"

[[rebuilt]]
committed = "views/1.1/rdc_pins.txt"
built = "build/eco/views/rdc_pins.txt"

[[rebuilt]]
committed = "views/1.1/rdc_*.lib"
built = "build/eco/views/rdc_*.lib"
