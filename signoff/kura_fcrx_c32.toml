include = "signoff/kura_fcrx_c32.limits.toml"
design = "design_c32.json"
patience = 2

# axil_clk is core_clk divided by two at the source, with aligned rising edges
related_clocks = [["axil_clk", "core_clk"]]

[files]
synth = "build/c32/synth/kura_fcrx_c32.v"
def = "build/c32/final/kura_fcrx_c32.def"
gds = "build/c32/final/kura_fcrx_c32.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: the kit's views with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# inputs that no register uses
[[allow]]
what = "unread_input"
names = ["err_data[16]", "err_data[17]", "err_data[18]"]
reason = "reserved bits of the error word, ignored as the interface chapter states"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "byte offset within a 32-bit register, ignored as the interface chapter states"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a writable field in these bits"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through its own domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset ports control their domains directly during scan"

# power on the 32-context workload
[power]
workload = "test=workload,case=workload32,period_ns=0.9"

# ports that the specification gives no budget: test, clocks and resets
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# the functional budgets hold in shift mode too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# coverage: entries and arms that no input reaches
[[coverage.exclude]]
module = "reg_file"
text = ["end else if (err_dropped && dropped_count != 16'hffff) begin"]
reason = "with NUM_CONTEXTS = 32 the 5-bit user field of an error word always names a user with a loop, so no word is dropped and ERR_DROPPED never counts; kura_fcrx's bench and the control unit test at 16 contexts cover the count"

[[coverage.exclude]]
module = "rot_sine_rom"
text = ["default: sine", "default: cosine"]
reason = "the rotator folds the phase to an index of 0 to 256 (fold_u up to 256, or 512 - fold_u for 257 to 511), so indices 257 to 511 never occur"

[[coverage.exclude]]
module = "fft_twiddle_rom512"
text = [
  "9'd131:", "9'd133:", "9'd137:", "9'd139:", "9'd143:", "9'd145:", "9'd149:", "9'd151:", "9'd155:", "9'd157:",
  "9'd161:", "9'd163:", "9'd167:", "9'd169:", "9'd173:", "9'd175:", "9'd179:", "9'd181:", "9'd185:", "9'd187:",
  "9'd191:", "9'd193:", "9'd197:", "9'd199:", "9'd203:", "9'd205:", "9'd209:", "9'd211:", "9'd215:", "9'd217:",
  "9'd221:", "9'd223:", "9'd227:", "9'd229:", "9'd233:", "9'd235:", "9'd239:", "9'd241:", "9'd245:", "9'd247:",
  "9'd251:", "9'd253:", "9'd256:", "9'd257:", "9'd259:", "9'd260:", "9'd262:", "9'd263:", "9'd265:", "9'd266:",
  "9'd268:", "9'd269:", "9'd271:", "9'd272:", "9'd274:", "9'd275:", "9'd277:", "9'd278:", "9'd280:", "9'd281:",
  "9'd283:", "9'd284:", "9'd286:", "9'd287:", "9'd289:", "9'd290:", "9'd292:", "9'd293:", "9'd295:", "9'd296:",
  "9'd298:", "9'd299:", "9'd301:", "9'd302:", "9'd304:", "9'd305:", "9'd307:", "9'd308:", "9'd310:", "9'd311:",
  "9'd313:", "9'd314:", "9'd316:", "9'd317:", "9'd319:", "9'd320:", "9'd322:", "9'd323:", "9'd325:", "9'd326:",
  "9'd328:", "9'd329:", "9'd331:", "9'd332:", "9'd334:", "9'd335:", "9'd337:", "9'd338:", "9'd340:", "9'd341:",
  "9'd343:", "9'd344:", "9'd346:", "9'd347:", "9'd349:", "9'd350:", "9'd352:", "9'd353:", "9'd355:", "9'd356:",
  "9'd358:", "9'd359:", "9'd361:", "9'd362:", "9'd364:", "9'd365:", "9'd367:", "9'd368:", "9'd370:", "9'd371:",
  "9'd373:", "9'd374:", "9'd376:", "9'd377:", "9'd379:", "9'd380:", "default: word"
]
reason = "the exponent is n3 * g with n3 below 128 and g = k1 + 2 * k2 below 4, so it takes only those 256 products; the listed entries are none of them, and the default would need an exponent above 381"

[[coverage.exclude]]
module = "fft_twiddle_rom128"
text = [
  "7'd35:", "7'd37:", "7'd41:", "7'd43:", "7'd47:", "7'd49:", "7'd53:", "7'd55:", "7'd59:", "7'd61:", "7'd64:",
  "7'd65:", "7'd67:", "7'd68:", "7'd70:", "7'd71:", "7'd73:", "7'd74:", "7'd76:", "7'd77:", "7'd79:", "7'd80:",
  "7'd82:", "7'd83:", "7'd85:", "7'd86:", "7'd88:", "7'd89:", "7'd91:", "7'd92:", "default: word"
]
reason = "the exponent is n3 * g with n3 below 32 and g = k1 + 2 * k2 below 4, so it takes only those 64 products; the listed entries are none of them, and the default would need an exponent above 93"

[[coverage.exclude]]
module = "fft_twiddle_rom32"
text = [
  "5'd11:", "5'd13:", "5'd16:", "5'd17:", "5'd19:", "5'd20:", "default: word"
]
reason = "the exponent is n3 * g with n3 below 8 and g = k1 + 2 * k2 below 4, so 11, 13, 16, 17, 19 and 20 never occur, and the default would need an exponent above 21"

[[coverage.exclude]]
module = "fft_twiddle_rom8"
text = ["default: word"]
reason = "the exponent is n3 * g with n3 below 2 and g = k1 + 2 * k2 below 4, so it never exceeds 3 and the default is never taken"
