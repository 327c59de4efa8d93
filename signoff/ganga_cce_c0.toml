include = ["signoff/ganga_cce_c0.limits.toml", "signoff/power_sources.toml"]
design = "$source/design.json"
patience = 4

# Revision C0 (Specification, Revision C0): B1's function with every macro clock pin behind a clock gate of its own
# port's enable, on A0's outline, pins and floorplan, built by its own flow from the patched sources that make c0-src
# writes; another source with -D source=FOLDER, another flow variant with -D variant=NAME
[vars]
source = "build/c0/src"
work = "build/c0/flow"
variant = "base"

[files]
synth = "$work/results/asap7/ganga_cce/base/1_2_yosys.v"
odb = "$work/results/asap7/ganga_cce/$variant/6_final.odb"
gds = "$work/results/asap7/ganga_cce/$variant/6_final.gds"

# C0's hand-off views, committed by make views-commit-c0, against the ones make views-c0 builds
[[rebuilt]]
committed = "views/c0/ganga_cce.lef"
built = "build/views/c0/ganga_cce.lef"

[[rebuilt]]
committed = "views/c0/ganga_cce_*.lib"
built = "build/views/c0/ganga_cce_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the clock tree, leaf by leaf"

# structure: ports that the function leaves unread or constant, by the interface's field tables

[[allow]]
what = "unread_input"
names = [
  "cnm_rx_data[32]", "cnm_rx_data[33]", "cnm_rx_data[34]", "cnm_rx_data[35]", "cnm_rx_data[36]", "cnm_rx_data[37]",
  "cnm_rx_data[38]", "cnm_rx_data[39]", "cnm_rx_data[40]", "cnm_rx_data[41]", "cnm_rx_data[42]", "cnm_rx_data[43]",
  "cnm_rx_data[44]", "cnm_rx_data[45]", "cnm_rx_data[46]", "cnm_rx_data[47]", "cnm_rx_data[48]", "cnm_rx_data[49]",
  "cnm_rx_data[50]", "cnm_rx_data[51]", "cnm_rx_data[52]", "cnm_rx_data[53]", "cnm_rx_data[54]", "cnm_rx_data[55]",
  "cnm_rx_data[56]", "cnm_rx_data[57]", "cnm_rx_data[58]", "cnm_rx_data[59]", "cnm_rx_data[60]", "cnm_rx_data[61]",
  "cnm_rx_data[62]", "cnm_rx_data[63]", "cnm_rx_data[64]", "cnm_rx_data[65]", "cnm_rx_data[66]", "cnm_rx_data[67]",
  "cnm_rx_data[68]", "cnm_rx_data[69]", "cnm_rx_data[70]", "cnm_rx_data[71]", "cnm_rx_data[72]", "cnm_rx_data[73]",
  "cnm_rx_data[74]", "cnm_rx_data[75]", "cnm_rx_data[76]", "cnm_rx_data[77]", "cnm_rx_data[78]", "cnm_rx_data[79]",
  "cnm_rx_data[80]", "cnm_rx_data[81]", "cnm_rx_data[82]", "cnm_rx_data[83]", "cnm_rx_data[84]", "cnm_rx_data[85]",
  "cnm_rx_data[86]", "cnm_rx_data[87]", "cnm_rx_data[88]", "cnm_rx_data[89]", "cnm_rx_data[90]", "cnm_rx_data[91]",
  "cnm_rx_data[92]", "cnm_rx_data[93]", "cnm_rx_data[94]", "cnm_rx_data[95]",
]
reason = "CNM bytes that the parser does not check (Interface, CNM frame): bytes 4 to 11 of the first beat, the MAC addresses, and bytes 20 to 27 of the second, the CPID"

[[allow]]
what = "unread_input"
names = [
  "cnm_rx_data[102]", "cnm_rx_data[103]", "cnm_rx_data[104]", "cnm_rx_data[105]", "cnm_rx_data[106]", "cnm_rx_data[107]",
]
reason = "the six reserved bits between the version and QntzFb of a received CNM are not checked (Interface, CNM frame)"

[[allow]]
what = "unread_input"
names = ["cnm_rx_empty"]
reason = "the parser does not check cnm_rx_empty (Interface, Feedback frames in)"

[[allow]]
what = "unread_input"
names = ["desc_data[46]", "desc_data[47]"]
reason = "reserved descriptor bits, ignored (Interface, Descriptor)"

[[allow]]
what = "unread_input"
names = [
  "qevt_data[48]", "qevt_data[49]", "qevt_data[50]", "qevt_data[51]", "qevt_data[52]", "qevt_data[53]",
  "qevt_data[54]", "qevt_data[55]", "qevt_data[56]", "qevt_data[57]", "qevt_data[58]", "qevt_data[59]",
  "qevt_data[60]", "qevt_data[61]", "qevt_data[62]", "qevt_data[63]",
]
reason = "reserved queue event bits, ignored (Interface, Queue event)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave answers every transfer alike"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan mode is held at 1 in shift and 0 in function; no test point of this design reads it, since every flop is controllable through scan_en and the synchronizers are not on chains"

[[allow]]
what = "constant_output"
names = ["verdict_data[44]", "verdict_data[45]", "verdict_data[46]", "verdict_data[47]"]
reason = "bit 44 of the limiter index is 0 at 512 limiters, and bits 47:45 are zero (Interface, Verdict)"

[[allow]]
what = "constant_output"
names = ["cnm_tx_empty[0]"]
reason = "a sent CNM ends with cnm_tx_empty = 14 and other beats carry 0, so bit 0 is always 0 (Interface, CNM frame)"

# crossings, by the specification's register handshake and reset scheme

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_regs.ack_toggle"]
stages = 3
reason = "the request and acknowledge toggles of the register handshake, each through three stages (Specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "u_ahb.u_bus_sync.u_stage2", "u_regs.u_bus_sync.u_stage2"]
modes = ["func"]
reason = "each raw reset clears its own domain's reset synchronizer and the synchronizers that carry the reset state across; each domain's reset state crosses through a synchronizer cleared by both resets and gates the handshake in the other domain (Specification, Clocks and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_address", "u_ahb.request_write_data"]
reason = "the bus side holds the access from its request toggle until the acknowledge; the core copies it on the request edge seen through the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_read_data"]
reason = "the core holds read data from before its acknowledge toggle until the next request; the bus side takes it when the acknowledge synchronizer shows the toggle"
