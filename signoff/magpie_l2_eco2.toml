include = "signoff/magpie_l2_eco2.limits.toml"
design = "eco/eco2/design.json"

[files]
synth = "build/eco2/1_synth.v"
odb = "build/eco2/7_final.odb"
gds = "build/eco2/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/magpie_l2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/magpie_l2.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/magpie_l2.capture.sdc"]

# Hand-off views of the ECO design, written by make eco2-views from its final database and committed
[[rebuilt]]
committed = "views/eco2/magpie_l2.lef"
built = "build/eco2/views/magpie_l2.lef"

[[rebuilt]]
committed = "views/eco2/magpie_l2_*.lib"
built = "build/eco2/views/magpie_l2_*.lib"

# The flow's copies of the kit's LEFs, with an antenna gate area on every input pin (flow/grade.py)
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the kit's SRAM views give the address and mask inputs a 0.04 ns transition limit that no sky130hd cell can drive; the SDC's 1.0 ns data limit holds them instead"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The reset is asserted asynchronously and released through the two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the chip's asynchronous reset, released through the two-flop reset synchronizer"

# In scan shift and capture, test_mode bypasses the synchronizer and rst_n reaches every flop's reset directly.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer so that the tester controls every flop's reset, and rst_n is held inactive while the tester shifts and captures"

# Ports that the interface fixes wider than the design uses
[[allow]]
what = "constant_output"
names = ["fab_req_addr[0]", "fab_req_addr[1]", "fab_req_addr[2]", "fab_req_addr[3]", "fab_req_id[3]"]
reason = "fabric requests carry line addresses, so bits [3:0] are zero; with eight MEB entries the transaction number never reaches 8, and the interface keeps the id four bits wide for a deeper buffer"

[[allow]]
what = "unread_input"
names = ["core_req_addr[0]", "core_req_addr[1]", "core_req_addr[2]", "core_req_addr[3]", "fab_snp_data[41]", "fab_snp_data[42]", "fab_snp_data[43]", "fab_snp_data[44]", "fab_snp_data[45]", "fab_snp_data[46]", "fab_snp_data[47]", "fab_snp_data[48]", "fab_snp_data[49]", "fab_snp_data[50]", "fab_snp_data[51]", "fab_snp_data[52]", "fab_snp_data[53]", "fab_snp_data[54]", "fab_snp_data[55]", "fab_snp_data[56]", "fab_snp_data[57]", "fab_snp_data[58]", "fab_snp_data[59]", "fab_snp_data[60]", "fab_snp_data[61]", "fab_snp_data[62]", "fab_snp_data[63]", "fab_snp_data[64]", "fab_snp_data[65]", "fab_snp_data[66]", "fab_snp_data[67]", "fab_snp_data[68]", "fab_snp_data[69]", "fab_snp_data[70]", "fab_snp_data[71]", "fab_snp_data[72]", "fab_snp_data[73]", "fab_snp_data[74]", "fab_snp_data[75]", "fab_snp_data[76]", "fab_snp_data[77]", "fab_snp_data[78]", "fab_snp_data[79]", "fab_snp_data[80]", "fab_snp_data[81]", "fab_snp_data[82]", "fab_snp_data[83]", "fab_snp_data[84]", "fab_snp_data[85]", "fab_snp_data[86]", "fab_snp_data[87]", "fab_snp_data[88]", "fab_snp_data[89]", "fab_snp_data[90]", "fab_snp_data[91]", "fab_snp_data[92]", "fab_snp_data[93]", "fab_snp_data[94]", "fab_snp_data[95]", "fab_snp_data[96]", "fab_snp_data[97]", "fab_snp_data[98]", "fab_snp_data[99]", "fab_snp_data[100]", "fab_snp_data[101]", "fab_snp_data[102]", "fab_snp_data[103]", "fab_snp_data[104]", "fab_snp_data[105]", "fab_snp_data[106]", "fab_snp_data[107]", "fab_snp_data[108]", "fab_snp_data[109]", "fab_snp_data[110]", "fab_snp_data[111]", "fab_snp_data[112]", "fab_snp_data[113]", "fab_snp_data[114]", "fab_snp_data[115]", "fab_snp_data[116]", "fab_snp_data[117]", "fab_snp_data[118]", "fab_snp_data[119]", "fab_snp_data[120]", "fab_snp_data[121]", "fab_snp_data[122]", "fab_snp_data[123]", "fab_snp_data[124]", "fab_snp_data[125]", "fab_snp_data[126]", "fab_snp_data[127]"]
reason = "every request addresses a whole 16-byte line, so core_req_addr [3:0] is ignored; configuration packets use fab_snp_data [40:0] only"

# The ECO starts from release 1.3's final database and changes only what the patch needs
[frozen]
start = "build/eco1/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_84120_", "_74649_", "_84663_", "_84664_", "_74647_", "u_snoop.beat_status[2]$_DFFE_PP_"]
reason = "two gates are replaced by smaller ones (flow/eco2_logic.json), and the flop u_snoop.beat_status[2] and the three gates that fed only it or a replaced gate are swept; the flop leaves its scan chain and its clock leaf"

# ECO 2's estimate from the synthesized netlist of the start design (runs/eco2.rst, Estimate): 2 gates added in
# place of 2, 4 more cells swept, no start cell resized or moved, and 665 nets routed again (18 nets whose pins
# change and the 647 nets into pins of several shapes). Each bound adds the allowance that the estimate states for
# timing repair and for the nets that the detailed router lays again beside the new routes.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 765
