# Bank top sign-off
include = "signoff/bdm_bank.limits.toml"
design = "designs/bdm_bank.json"

# The top places 9,542 cells of its own, under 10,000, so the kit's extra DRC rules run over the whole
# die on one core, and with their latch-up pair LU.c/LU.c1 the DRC step took 2 h 26 min in run 10a,
# against a large die's time-out of three hours. Every time-out is tripled.
patience = 3

[files]
synth = "build/bdm_bank/synth/bdm_bank.v"
def = "build/bdm_bank/final/bdm_bank.def"
gds = "build/bdm_bank/final/bdm_bank.gds"

# Narrow and unaligned writes, and hresetn as a burst starts
[[extra_bench]]
top = "ahb_narrow_tb"
files = ["tb/ahb_narrow_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "reset_race_tb"
files = ["tb/reset_race_tb.sv"]
plusargs = ["+seed=1 +stride=4"]

# The same benches on the earlier RTL
[[fault]]
name = "narrow_writes_taken_as_word_writes"
patch = "tests/cases/narrow_writes_without_refusal.patch"
command = "make narrow-bench"
says = "BENCH FAIL"

[[fault]]
name = "hresetn_as_a_burst_starts"
patch = "tests/cases/hresetn_start_without_mend.patch"
command = "make reset-race-bench"
says = "BENCH FAIL"

[[fault]]
name = "short_hresetn_as_a_burst_starts"
patch = "tests/cases/short_hresetn_without_mend.patch"
command = "make reset-race-bench"
says = "BENCH FAIL"

[[fault]]
name = "core_reset_as_bist_ends"
patch = "tests/cases/bist_reset_without_mend.patch"
command = "make bist-reset-bench"
says = "BENCH FAIL"

[[mode]]
name = "func"
sdc = ["constraints/bdm_bank.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bdm_bank.sdc"]
vars = { mode = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "bdm_channel"
lef = "build/bdm_channel/views/bdm_channel.lef"
gds = "build/bdm_channel/final/bdm_channel.gds"
lib = { slow = "build/bdm_channel/views/bdm_channel_slow.lib", typical = "build/bdm_channel/views/bdm_channel_typ.lib", fast = "build/bdm_channel/views/bdm_channel_fast.lib" }
report = "build/signoff/bdm_channel/report.json"

# Supply feeds, where the chip ring's TopMetal2 taps meet the die edge (SUPPLY_TAPS of the flow)
# Peak power: four burst intervals of 512 cycles (one rotation of every channel) from
# the first interval with all four channels busy, 15,321 + 2,048 x 7.27 = 30,210 ns.
# The workload is locked and prints only the start of that window.
[power]
from_ns = "peak_from_ns"
to_ns = 30210
sources.VDD = [["TopMetal2", 42.42, 2247.10], ["TopMetal2", 92.58, 2247.10], ["TopMetal2", 1465.00, 2247.10], ["TopMetal2", 42.42, 2.00], ["TopMetal2", 3155.00, 2.00]]
sources.VSS = [["TopMetal2", 67.50, 2247.10], ["TopMetal2", 117.66, 2247.10], ["TopMetal2", 1505.00, 2247.10], ["TopMetal2", 17.34, 2.00], ["TopMetal2", 3175.00, 2.00]]

# AHB reset, timed on hclk as the AHB system releases it
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"

# Scan ports in mission mode, where scan_en holds them off every path
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"

# AHB-Lite inputs that the registers do not decode
[[allow]]
what = "unread_input"
names = ["ahb_hburst"]
reason = "bursts are taken as single transfers, so the burst type is not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ is taken as NONSEQ and BUSY as IDLE, so only htrans[1] tells a transfer from none"

[[allow]]
what = "unread_input"
names = ["ahb_hprot"]
reason = "the registers answer every access alike, whatever its protection type"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 18, where LLR_SHIFT of GAINS ends"

# LLR word bit 15 of the second symbol
[[allow]]
what = "constant_output"
names = ["llr_data[31]"]
reason = "bit 15 of every LLR word is 0, and the LLR queue keeps llr_last in that bit of its SRAM word"

# Scan chains are stitched in layout, after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Clock-domain crossings and asynchronous inputs
# Shift mode comes first: test_mode selects the raw reset pins there.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn"]
modes = ["shift"]
reason = "in shift mode test_mode selects the raw reset pins, which the tester holds inactive, so shifting never resets a chain; the scan shift simulation covers it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_cdc.u_west_rst_sync.stage1_q", "u_cdc.u_west_rst_sync.stage2_q", "u_cdc.west_rst_q", "u_cdc.u_east_rst_sync.stage1_q", "u_cdc.u_east_rst_sync.stage2_q", "u_cdc.east_rst_q"]
stages = 3
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a three-stage synchronizer in each column, whose last stage drives that column's reset tree"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_cdc.u_partition_rst_sync.stage1_q", "u_cdc.u_partition_rst_sync.stage2_q", "u_cdc.partition_rst_q"]
stages = 4
modes = ["func"]
reason = "the core reset is asserted asynchronously at the partitions too and released through a four-stage synchronizer whose last stage drives the four partition reset pins alone"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_cdc.u_rst_core_hclk_sync.stage1_q", "u_cdc.u_rst_core_hclk_sync.stage2_q"]
modes = ["func"]
reason = "the core reset seen in the hclk domain, which clears the hclk side of every crossing synchronously"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc.u_hresetn_sync.stage1_q", "u_cdc.u_hresetn_sync.stage2_q"]
modes = ["func"]
reason = "the AHB reset seen in the clk_core domain, which clears the core side of every crossing synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_queue.write_gray_q", "u_descriptor_queue.read_gray_q", "u_cdc.left_gray_q", "u_cdc.abort_gray_q", "u_cdc.done_toggle_q", "u_cdc.config_request_q", "u_cdc.acknowledge_q", "u_burst_steering.intake_open_q", "u_mbist_ctrl.busy_q", "u_mbist_ctrl.channel_idle_q"]
reason = "Gray pointers of the descriptor queue, Gray event counters, the BIST-done toggle, the configuration request and acknowledge, and quasi-static status bits, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_descriptor_queue.storage_q"]
reason = "descriptor words written on hclk and read on clk_core only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_intake_q", "u_cdc.config_bist_q"]
reason = "configuration held on hclk from before the request toggles until its acknowledge returns, taken on clk_core when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.result_q"]
reason = "fail bits written as the BIST run ends and held, with no reset, until the next run ends, taken on hclk when the synchronized done toggle changes and the core reset is not seen"
