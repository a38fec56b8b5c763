include = "signoff/rdc-lowpower.limits.toml"
name = "rdc-lowpower"
design = "flow/rdc-lowpower/design.json"
patience = 3

# The power-recovered derivative: the 1.2 function with every SRAM clock pin
# gated by its port's access, a new layout in the outline, macro places and
# pins of 1.2, whose slot it takes.
[files]
synth = "build/rdc-lowpower/synth.v"
def = "build/rdc-lowpower/final.def"
gds = "build/rdc-lowpower/final.gds"

# FROZEN
# Ports, pin shapes and places, pin order and the outline stay those of the
# 1.2 layout; cells, the clock tree and wires are free.
[frozen]
start = "build/eco12/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdc-lowpower/rdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc-lowpower/rdc_shift.sdc"]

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
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch of scan chain 15 between its clk flops and its pclk flops; functional mode never selects its path"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a transfer on apb_psel in its idle state and holds apb_pready low until the core answers, so the access phase needs no decoding"

# RELEASE VIEWS
# The committed views of the derivative must equal those that make
# rdc-lowpower-views writes from its layout.
[[rebuilt]]
committed = "views/rdc-lowpower/rdc.lef"
built = "build/rdc-lowpower/views/rdc.lef"

[[rebuilt]]
committed = "views/rdc-lowpower/rdc_pins.txt"
built = "build/rdc-lowpower/views/rdc_pins.txt"

[[rebuilt]]
committed = "views/rdc-lowpower/rdc_*.lib"
built = "build/rdc-lowpower/views/rdc_*.lib"
