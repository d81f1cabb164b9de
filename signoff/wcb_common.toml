# Sign-off settings that release 1.1 (wcb) and its DRAIN ECO (wcb_drain) share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains in the flow after synthesis"

# Clock-domain crossings
# The first entry that matches takes a crossing, so the chain tails come before the FIFO words.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan chain tails, which the tester reads only in shift mode, with every register on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fence_completion.rd_gray", "u_fence_completion.wr_gray", "u_flush_queue.rd_gray", "u_flush_queue.wr_gray", "u_slot_return.rd_gray", "u_slot_return.wr_gray"]
reason = "Gray-coded pointers of the three asynchronous FIFOs, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fence_completion.rd_pointer[4]"]
reason = "top bit of the fence-completion FIFO's Gray read pointer, which equals the binary pointer's top bit, so synthesis keeps one flop for both"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_link_n"]
reason = "asynchronous resets, asserted and released in each domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fence_completion.g_gated.g_word*", "u_flush_queue.storage", "u_slot_return.storage"]
reason = "FIFO words, which the reader takes only once the synchronized write pointer has passed them"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY get the same response, as do NONSEQ and SEQ, so only htrans[1] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 7, and a write to a counter clears it whatever the data"

[[allow]]
what = "unread_input"
names = ["fab_addr[0]", "fab_addr[1]", "fab_addr[2]", "fab_addr[3]", "fab_addr[4]", "fab_addr[5]"]
reason = "byte offset within the 64-byte line, which the byte enables already give"

# Release 1.1's recovery targets, 10% of release 1.0's standard-cell power and 4% of its
# standard-cell area under the figures of run freeze-7 (27.9 mW and 9,198.7 um2)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 25.1

[[goal]]
figure = "cell_area_um2"
max = 8830
