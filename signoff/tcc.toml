include = "signoff/tcc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tcc_chip.v"
def = "build/flow/6_final.def"
gds = "build/flow/tcc_chip.gds"

# Kit views, with the pad ring's beside the cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/tcc_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tcc_scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tcc_bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tcc_capture.sdc"]

# Corners of the kit, with the pad views beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board: every input driven by a medium buffer, every output loaded with 5 pF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# Port budgets of the functional modes hold in the BIST mode too
[[timing.port]]
name = "A_DATA*"
modes = ["bist"]
input_ns = [1.0, 5.0]
both_edges = true

[[timing.port]]
name = "B_DATA*"
modes = ["bist"]
input_ns = [1.0, 5.0]
both_edges = true

[[timing.port]]
name = "C_DATA*"
modes = ["bist"]
input_ns = [1.0, 5.0]
both_edges = true

[[timing.port]]
name = "OUT_DATA*"
modes = ["bist"]
output_ns = [0.0, 5.5]
both_edges = true

# Tester timing in the test modes: inputs change 5 to 10 ns after CLK, outputs are strobed
# 10 ns before the next edge
[[timing.port]]
name = "*_DATA*"
modes = ["scan", "capture"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "RING_*"
modes = ["scan", "capture"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "RST_N"
modes = ["scan", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "OUT_CLK"
modes = ["scan", "capture"]
output_ns = [0.0, 10.0]

# Scan capture runs on the tester's 40 ns clock, as shift does
[[timing.clock]]
name = "CLK"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Memories, on the kit's models with the March C- monitor bound to their
# BIST pins, so that every simulation of RTL or netlist checks the BIST's
# accesses while the bench itself stays at the chip's pins
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/tcc_march_monitor.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# Memory BIST with a planted fault in each SRAM, on SRAM models of its own
[[extra_bench]]
top = "tcc_bist_fault_tb"
files = ["tests/cases/sram_fault/sram_fault_pkg.sv", "tests/cases/sram_fault/sram_fault_model.sv",
         "tests/cases/sram_fault/sram_fault_256x32.sv", "tests/cases/sram_fault/sram_fault_512x32.sv",
         "model/tcc_model_pkg.sv", "tb/tcc_tb_pkg.sv", "tb/tcc_port_driver.sv", "tb/tcc_ring_driver.sv",
         "tb/tcc_ring_monitor.sv", "tb/tcc_pin_assertions.sv", "tb/tcc_march_monitor.sv",
         "tb/tcc_bist_fault_tb.sv", "tb/tcc_gate_assertions.sv"]
plusargs = ["+test=faults +seed=1"]
timescale = "1ns/1ps"

# Scan shift through every clock gate, which the bench's runs never reach with SCAN_EN held at 0
[[extra_bench]]
top = "tcc_scan_enable_tb"
files = ["tb/tcc_gate_assertions.sv", "tb/tcc_scan_enable_tb.sv"]
plusargs = ["+test=scan_enable +seed=1"]
timescale = "1ns/1ps"

# Receive FIFO depth of each port and the reply to a change of run, judged at the pins without the bench's probes
[[extra_bench]]
top = "tcc_reset_fifo_tb"
files = ["model/tcc_model_pkg.sv", "tb/tcc_tb_pkg.sv", "tb/tcc_port_driver.sv", "tb/tcc_output_monitor.sv",
         "tb/tcc_ring_driver.sv", "tb/tcc_ring_monitor.sv", "tb/tcc_pin_assertions.sv", "tb/tcc_reset_fifo_tb.sv"]
plusargs = ["+test=fifo_depth +seed=1", "+test=run_reply +seed=1"]
timescale = "1ns/1ps"

# Output pads drive the board load, beyond their Liberty limit but inside their tables
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_clk/pad", "u_pad_ring_dout/pad"]
reason = "5 pF board load; the pad's Liberty limit of 2.1 pF lies below any board load, its tables reach 15 pF"

# Scan is stitched in layout
[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
ports = ["SCAN_EN"]
stage = "layout"
reason = "scan flops and chains are added in layout; compared in functional mode"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_datapath.u_port_a.u_fifo.write_gray",
        "u_core.u_datapath.u_port_b.u_fifo.write_gray",
        "u_core.u_datapath.u_port_c.u_fifo.write_gray"]
reason = "Gray-coded FIFO write pointers, one bit changes per port clock, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_link.request_toggle", "u_core.u_reg_bank.acknowledge_toggle",
        "u_core.u_reg_bank.bridge_ready"]
reason = "ring bridge: request and acknowledge toggles, and the core half's ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_datapath.u_port_a.u_fifo.storage",
        "u_core.u_datapath.u_port_b.u_fifo.storage",
        "u_core.u_datapath.u_port_c.u_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronised write pointer shows written; a normal pop sees at most 8 of the 16 entries written, so the entry read is rewritten no sooner than six port-clock periods later"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_link.transmit_shift"]
reason = "request fields held by the ring half until the acknowledge returns, taken on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_bank.reply_data", "u_core.u_reg_bank.reply_status"]
reason = "reply held by the core half, taken by the ring half on the synchronised acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["RST_N", "RING_RST_N", "u_core.u_reg_bank.port_reset"]
modes = ["func", "bist"]
reason = "chip, ring and soft port resets, each released through a reset synchroniser in every domain that it clears; RING_RST_N also asserts the core half of the bridge through its synchroniser, at CLK edges"

[[crossing]]
scheme = "synchroniser"
from = ["BIST_MODE"]
modes = ["scan", "capture"]
reason = "an outside pin, held still in test mode; case analysis fixes it in the functional modes"

# Activity for power from the sustained workload run
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 2.0's clock gating: power at the peak workload 3.68 mW below release
# 1.3's 54.18 mW (doc/power.rst)
[[goal]]
figure = "power_mw"
max = 50.5

# Release 3.0's timing margin: every setup path with a tenth of the CLK
# period in hand at the slow corner, over the specification's OCV and
# uncertainty (doc/timing.rst)
[[goal]]
figure = "setup_slack_ns"
min = 0.832
