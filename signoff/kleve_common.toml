# VIEWS
# The layout is drawn with the kit's own LEF views, whose via rules and pad sites it uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SPI ACCEPT LATCH CLOCK
[[timing.clock]]
name = ["spi_cs_n"]
period_ns = 50.0                   # at least 50 ns high between frames
uncertainty_ns = [0.05, 0.22]

# CLOCKS, SCAN CAPTURE MODE
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 40.0                   # one pulse at the shift clock's rate
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["capture"]
uncertainty_ns = [0.05, 0.22]

# PORTS, SCAN CAPTURE MODE
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0, 20]                # the tester's timing, as in shift
output_pct = [0, 20]
load_ff = 8000

# CORNERS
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

# BOARD LOADS
# The output pads drive the board's 8 pF, beyond their own Liberty limits (0.7 to 2.6 pF, 1.2 ns)
# but inside their delay tables, so their outside pins are held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_valid/pad", "u_pad_out_data_*/pad", "u_pad_spi_miso/pad"]
reason = "outside pins of the output pads, loaded by the board's 8 pF as the specification states"

# REGISTERS CLOCKED APART
# The in_clk pad passes the falling edge about 0.7 ns after the rising one at slow, so the
# falling-edge DDR capture registers sit that far from the rising-edge ones by the pad alone.
# Input setup and hold are timed on each edge, as the plan's input budget assumes.
[[timing.offset]]
name = ["u_core.u_in_capture.rise_word*"]
reason = "falling-edge DDR capture registers, clocked apart from the rising-edge ones by the in_clk pad's slower falling edge"


# SCAN CHAIN ENDS
# In shift each chain starts in flop group 0 and ends in group 3, three delay steps later, so
# its first and last flops sit far from the shift clock's mean arrival by design. The chain
# ends are named in the layout settings and lie off the functional port paths and out of the
# port clocks' domains, so this list takes nothing out of the functional port skew check.
[[timing.offset]]
name = ["u_core.u_reg_bank.start_phase_value[0][0]$*",
        "u_core.u_reg_bank.start_phase_value[0][1]$*",
        "u_core.u_reg_bank.start_phase_value[1][0]$*",
        "u_core.u_reg_bank.start_phase_value[1][1]$*",
        "u_core.u_reg_bank.start_phase_value[2][0]$*",
        "u_core.u_reg_bank.start_phase_value[2][1]$*",
        "u_core.u_reg_bank.start_phase_value[3][0]$*",
        "u_core.u_reg_bank.start_phase_value[3][1]$*",
        "u_core.u_framer.queue_number[0][0]$*",
        "u_core.u_framer.queue_number[1][0]$*",
        "u_core.u_framer.queue_number[2][0]$*",
        "u_core.u_framer.queue_number[3][0]$*",
        "u_core.u_framer.queue_number[4][0]$*",
        "u_core.u_framer.queue_number[5][0]$*",
        "u_core.u_framer.queue_number[6][0]$*",
        "u_core.u_framer.queue_number[7][0]$*"]
reason = "scan chain heads in shift group 0 and tails in group 3, clocked apart by the shift clock stagger"

# MACROS
# Simulation takes the kit's behavioural SRAM cores inside models of the bench's own, which fail a run
# when a macro input changes away from a rising clk edge outside test mode.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_check_pkg.sv", "tb/sram_1p_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.write_gray", "u_core.u_in_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each through a two-flop synchronizer on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.entry"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_port.request_toggle", "u_core.u_reg_bank.acknowledge_toggle"]
reason = "SPI request toggle into the core clock and its acknowledge back into the SPI clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.request_write", "u_core.u_spi_port.request_region",
        "u_core.u_spi_port.request_address", "u_core.u_spi_port.request_data"]
reason = "SPI holding registers, taken by the core when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_bank.response_data"]
reason = "read data, taken by the SPI port only when the synchronized acknowledge shows the request done"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_port.*"]
modes = ["func"]
reason = "the SPI port has no reset synchronizer because spi_sclk runs only inside a frame, and a frame starts at least 50 ns after rst_n rises"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_spi_port.u_accept_latch.u_cell"]
modes = ["func"]
reason = "spi_cs_n high clears the frame logic, and the accept latch rises only then; the fall of spi_cs_n releases the frame ahead of the first spi_sclk edge, timed by its input delay"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_bank.control"]
modes = ["func"]
reason = "chip reset and the two soft reset bits, asserted asynchronously and released through a synchronizer per domain; in test mode rst_n is a tester input timed against clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_port.u_accept_latch.u_cell"]
modes = ["capture"]
reason = "in test mode the accept latch drives only the unselected side of the frame reset mux, so its clear is never seen"

# ALLOWED STRUCTURES
[[allow]]
what = "latch"
names = ["u_core.u_spi_port.u_accept_latch.u_cell"]
reason = "the SPI accept latch is set while spi_cs_n is high and cleared by rst_n, so a frame cut by a reset is ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes to a later shift clock group"

# REGISTERS THAT SYNTHESIS JOINS
# The abort flag of an ended event is proved equal to the RTL by the equivalence check of the
# stitched layout, but the register-by-register comparison cannot pair it after synthesis.
[[retimed]]
registers = ["u_core.u_framer.queue_aborted*", "u_core.u_framer.burst_header*",
             "u_core.u_datapath.u_output_stage.event_aborted"]
reason = "synthesis joins the event's abort flag with the register that marks its end; the equivalence check proves the netlist equal to the RTL"

# MUTANTS
[[mutants.keep]]
module = "shift_delay"
reason = "its delays are its function: in the RTL the line passes the clock unchanged, and only the shift-clock stagger, which no functional run can see, depends on it"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["in_data[0]", "in_data[1]", "in_data[2]", "in_data[3]",
         "in_data[4]", "in_data[5]", "in_data[6]", "in_data[7]"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, with scan-in and scan-out on the data pads in test mode"

