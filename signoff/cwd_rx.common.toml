# Modes, port budgets, macros, crossings and scan of cwd_rx, the same in
# every release
[[mode]]
name = "func"
sdc = ["constraints/cwd_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwd_rx_shift.sdc"]

# Budgets that the specification leaves to the project: the scan ports in
# the functional mode, and every port in scan shift at a quarter period.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.15]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Resets in scan shift come straight from the ports, past the synchronizers.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "scan_mode bypasses both reset synchronizers, and the tester holds the resets still while it shifts"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_rst_n"]
reason = "outside pin; the core reset is sampled on the D pin of its synchronizer, so it starts and ends on a core_clk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
reason = "outside pin; the fabric reset clears its synchronizer at once and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.u_fifo.write_gray", "u_command.u_fifo.read_gray"]
reason = "command FIFO pointers in Gray code, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.u_fifo.clear_request", "u_command.u_fifo.clear_acknowledge", "u_command.u_fifo.core_awake"]
reason = "four-phase clear handshake of the command path, and the core reset state that holds cmd_ready low"

[[crossing]]
scheme = "qualified"
from = ["u_command.u_fifo.storage*"]
reason = "FIFO words, read by the core only once the synchronized write pointer shows them; a fabric reset also clears them at once, while the core may be reading one, a fault of releases 1.0 to 3.1 that release 3.2 mends"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[allow]]
what = "unread_input"
names = ["cmd_data[12]", "cmd_data[13]"]
reason = "bits 13:12 of a command header are ignored by the command format, and payload words carry data in bits 7:0 only"
