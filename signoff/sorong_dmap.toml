include = "signoff/sorong_dmap.limits.toml"
design = "design.json"

# The top level holds about 130,000 cells with its partitions: each tool
# gets three times its default time-out.
patience = 3

# Modes: functional and scan shift, selected in the SDC by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/sorong_dmap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorong_dmap.sdc"]

# Scan ports in func mode: scan data is idle there, and the clk chains'
# ports are timed with a nominal 0.1 ns outside so that every port is timed
# in every mode. The locked budget of 2 ns holds in shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan: the flow swaps every flop for its scan twin and stitches the chains
# after global placement (three clk chains and one pclk chain in the top;
# the partitions' chains pass through their own ports). The RTL has the scan
# ports, with the top's scan outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; scan_en is 0 in functional mode"

# Clock-domain crossings (Sorong-DMAP specification, sections 7 and 8.2).
# Every crossing between clk and pclk is in dmap_apb: two four-phase
# handshakes, each with a request and an acknowledge through two-flop
# synchronizers, and the held words that they carry.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.settings_request", "u_apb.settings_ack", "u_apb.status_request", "u_apb.status_ack"]
reason = "request and acknowledge of the settings (pclk to clk) and status (clk to pclk) handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.settings_held"]
to = ["u_apb.settings_gain", "u_apb.settings_clip"]
reason = "FRAME_CFG held in pclk from the load until the acknowledge is seen, so stable while the request is high; the clk side captures it on the rise of the synchronized request, and its acknowledge does not fall while that request is high, in a clk reset too"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_held"]
to = ["u_apb.status"]
reason = "framing status held in clk from the load until the acknowledge is seen, so stable while the request is high; the pclk side ORs it into STATUS on the rise of the synchronized request. After a clk reset the first load waits 40 clk cycles, until the pclk side has seen the old request fall and its acknowledge has fallen"

# Raw resets: asserted asynchronously at the pins, released through the
# two-flop synchronizers in dmap_reset. Shift mode only shifts the chains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_clk_sync.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and feeds only its clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_pclk_sync.first_stage"]
modes = ["func"]
reason = "presetn is asynchronous at the pin and feeds only its pclk synchronizer"

# APB data bits that no register uses (Sorong-DMAP interface, section 3).
# The widest register field ends at bit 12 (FRAME_CFG CLIP), so write data
# above it is never read. Above bit 12 only ID drives read data, and the
# bits that are 0 in 0x444D4150 are 0 at every address.
[[allow]]
what = "constant_output"
names = ["apb_prdata[13]", "apb_prdata[15]", "apb_prdata[17]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read data bits 13 to 31 that are 0 in the ID value 0x444D4150 and in every other register"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits 13 to 31, above every register field"

# The database that the layout and logic checks read; -D database=PATH
# names an earlier one (a placed database) while the layout is not final.
[vars]
database = "build/sorong_dmap/final/6_final.odb"

[files]
synth = "build/sorong_dmap/synth/1_synth.v"
odb = "$database"
gds = "build/sorong_dmap/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dmap_part"
lef = "build/dmap_part/views/dmap_part.lef"
gds = "build/dmap_part/final/6_final.gds"
lib = { slow = "build/dmap_part/views/dmap_part_slow.lib", fast = "build/dmap_part/views/dmap_part_fast.lib", typical = "build/dmap_part/views/dmap_part_typical.lib" }
