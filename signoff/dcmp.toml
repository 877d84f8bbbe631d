include = ["signoff/dcmp.limits.toml", "signoff/dcmp_bumps.toml"]
design = "designs/dcmp.json"
# The top holds about 115,000 cells with its partitions, so every tool gets twice its time.
patience = 2

[files]
synth = "build/flow/dcmp/results/asap7/dcmp/base/1_2_yosys.v"
odb = "build/flow/dcmp/results/asap7/dcmp/eco/6_final.odb"
gds = "build/flow/dcmp/results/asap7/dcmp/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "dcmp_compressor"
lef = "build/flow/dcmp_compressor/results/asap7/dcmp_compressor/base/dcmp_compressor.lef"
gds = "build/flow/dcmp_compressor/results/asap7/dcmp_compressor/base/6_final.gds"
lib = { slow = "build/flow/dcmp_compressor/results/asap7/dcmp_compressor/base/dcmp_compressor_slow.lib", typical = "build/flow/dcmp_compressor/results/asap7/dcmp_compressor/base/dcmp_compressor_typical.lib", fast = "build/flow/dcmp_compressor/results/asap7/dcmp_compressor/base/dcmp_compressor_fast.lib" }

[[macro]]
name = "dcmp_stream"
lef = "build/flow/dcmp_stream/results/asap7/dcmp_stream/base/dcmp_stream.lef"
gds = "build/flow/dcmp_stream/results/asap7/dcmp_stream/base/6_final.gds"
lib = { slow = "build/flow/dcmp_stream/results/asap7/dcmp_stream/base/dcmp_stream_slow.lib", typical = "build/flow/dcmp_stream/results/asap7/dcmp_stream/base/dcmp_stream_typical.lib", fast = "build/flow/dcmp_stream/results/asap7/dcmp_stream/base/dcmp_stream_fast.lib" }

# PORTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register is a word at a word address, so the byte address bits are unread, and every writable field is bit 0 of its register (interface specification, Registers)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through dcmp_reset_sync on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode routes each reset around its synchronizer, and the tester holds both resets still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_enable", "u_apb_regs.snapshot_request", "u_apb_regs.event_ack"]
reason = "pclk control bits into clk through dcmp_sync: CTRL.ENABLE, the snapshot request and the framing-event acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset.clk_ready", "u_counters.snapshot_ack", "u_counters.event_request"]
reason = "clk control bits into pclk through dcmp_sync: the end of the clk reset, the snapshot acknowledge and the framing-event request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_select"]
reason = "the counter select is held while the snapshot request is high and is captured only after that request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_value"]
reason = "the snapshot is held until the next request and is taken on pclk only after its acknowledge has passed its synchronizer"

# PORT BUDGETS
# The interface specification sets the budgets of the handshake returns, the interrupt and the scan ports.
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[27]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[27]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

# Shift mode keeps the functional budgets on the other ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# RELEASE 1.1 TARGETS
# The top's own logic (1.0: 21,464 cells) and the engine at TT on the
# workload (1.0: 190.44 mW). The power of the top's own cells is held by the
# project's recovery figures (check-recovery-goals).
[[goal]]
figure = "synth_cells"
max = 19800

[[goal]]
figure = "power_mw"
max = 182.0
