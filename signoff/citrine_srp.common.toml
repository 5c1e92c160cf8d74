# Citrine-SRP sign-off settings shared by the release and its ECO

# Tester budgets in shift, the specification's 10 ns in and out against scan_clk
# The locked limits give no budget in shift, so these entries after their "*" entry add one.
[[timing.port]]
name = ["scan_fe_in*", "scan_core_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_fe_out*", "scan_core_out*", "host_*", "xmtr_*", "bus_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Memories
# The layout was made with run-time copies of the kit's LEFs that give each input pin an antenna gate area. Timing
# reads the kit's own typical Liberty, so its 0.04 ns input transition limit stays in view under timing.macro_pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/citrine_srp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/citrine_srp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Memory input pins held to the SDC's transition limit
[[timing.macro_pin]]
name = ["u_pulse_list_*.u_macro/*", "u_modes_buf_*.u_macro/*", "u_modec_list.u_macro/*", "u_assoc_table.u_macro/*", "u_track_range.u_macro/*", "u_track_alt.u_macro/*"]
reason = "the memories' Liberty limits every input to a 0.04 ns transition, which no kit cell can drive at the slow corner; their clock, address, data, mask and control pins are held to the SDC's 0.5 ns instead. Each address, data, mask and control pin is driven by a buffer at the pin, and on release-1.0's routes at ss the pins that switch reached at most 0.093 ns (u_track_range.u_macro/csb1). The six unused read ports' enables and addresses are tied off in the RTL and carry no timing; of those, the pulse lists' four pins on the faces flush with the core edge are driven from the nearest rows, 424 um away, and reached 0.322 and 0.330 ns (runs/release-1.0.rst)"

# scan chains and their ports are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_fe_out*", "scan_core_out*", "scan_fe_in*", "scan_core_in*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"

# Crossings between clk_fe and clk_core, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["scan_trigger_fe", "scan_trigger_core"]
to = ["u_clock_controller_fe.u_trigger_sync.stage[*]_reg", "u_clock_controller_core.u_trigger_sync.stage[*]_reg"]
reason = "the tester's capture triggers, asynchronous pins, each taken by a two-flop synchronizer in its own controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_crossing.alarm_acknowledge_reg", "u_fe_crossing.alarm_request_reg", "u_fe_crossing.cfg_acknowledge_reg", "u_fe_crossing.cfg_request_reg", "u_fe_crossing.marker_toggle_reg", "u_fe_crossing.u_modes_fifo.read_binary[2]_reg", "u_fe_crossing.u_modes_fifo.read_gray[*]_reg", "u_fe_crossing.u_modes_fifo.u_write_pointer_sync.d[*]_reg", "u_fe_crossing.u_pulse_fifo.read_binary[4]_reg", "u_fe_crossing.u_pulse_fifo.read_gray[*]_reg", "u_fe_crossing.u_pulse_fifo.u_write_pointer_sync.d[*]_reg"]
reason = "request and acknowledge levels, the window marker toggle and the Gray pointers of both FIFOs; the pointers' top bits are merged by synthesis with the equal top bit of the binary count"

[[crossing]]
scheme = "qualified"
from = ["cfg_data[*]_reg"]
to = ["u_fe_config.u_config.copy_a[*]_reg", "u_fe_config.u_config.copy_b[*]_reg", "u_fe_config.u_config.copy_c[*]_reg"]
reason = "the configuration word is held still while its request is up, and the front end loads its three copies only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_fe_crossing.u_pulse_fifo.storage[*][*]_reg", "u_fe_crossing.u_modes_fifo.storage[*][*]_reg"]
to = ["pulse_data[*]_reg", "pulse_is_end_reg", "modes_data[*]_reg", "modes_is_end_reg"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.release_stage[1]_reg", "u_reset_sync_fe.release_stage[1]_reg"]
reason = "each domain's synchronized reset is taken into the other domain by a three-flop peer-reset synchronizer (fe_crossing, PEER_STAGES = 3)"

[[crossing]]
scheme = "other"
from = ["rst_fe_n", "rst_core_n"]
to = ["u_clock_controller_fe.*", "u_clock_controller_core.*"]
modes = ["func"]
reason = "each clock controller is cleared straight from its domain's reset pin so that it passes the functional clock before any clock runs; in functional mode scan_mode and scan_en are low, so the control synchronizer and the burst flops take their reset value again at every edge and a late release cannot change them, and the trigger synchronizer is itself a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_fe_n", "rst_core_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset wrapper passes each reset pin straight to its domain, so the tester controls reset; the tester holds both resets still through shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n", "rst_core_n"]
modes = ["func"]
reason = "in functional mode each reset pin reaches only its domain's reset synchronizer"
