[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "divot_tile"
lef = "build/tile/views/divot_tile.lef"
gds = "build/tile/divot_tile.gds"
lib = { slow = "build/tile/views/divot_tile_SS.lib", typical = "build/tile/views/divot_tile_TT.lib", fast = "build/tile/views/divot_tile_FF.lib" }
report = "build/signoff/divot_tile/report.json"

# the fabric reset is released synchronously to hclk by the bus, so it
# carries the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_pct = [0, 50]

# outputs and inputs that the port's protocol fixes or ignores
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one 256-byte picture tile, an INCR burst of 8 beats of 32 bytes, so the address is 256-byte aligned and length, size and burst type are fixed (Divot-ME interface, Memory port)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave takes word accesses only and serves SEQ like NONSEQ, so the byte offset and the low bit of HTRANS are not read (Divot-ME interface, AHB-Lite)"

# clock-domain crossings
# The core reset pin enters only its synchronizer. In shift the
# synchronizer's output is held inactive, so that mode has an entry of its own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the two plain flip-flops of the core reset synchronizer (Divot-ME specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift scan_en holds the core reset synchronizer's output inactive, and rst_n still reaches only its two plain flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_registers.ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer of the receiving clock (Divot-ME specification, Register block and clock crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset.stage2", "u_reset_spine.copy"]
reason = "each end of the register handshake sees the other domain's synchronized reset through a two-flop synchronizer and abandons a transfer in flight"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata"]
reason = "request data, loaded with req and held until the acknowledge returns, and taken by the core end only at the start of a transfer on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_rdata"]
reason = "read data, loaded a cycle before ack rises and held while it is high, and taken into ahb_hrdata by the fabric end only on the synchronized acknowledge"

# scan_in is false-pathed for setup in func, so it counts as asynchronous there
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "with scan_en at 0 every scan flip-flop that a scan input reaches, in the tiles and in the spine, loads its functional input, so scan_in is never captured in func. The shift constraints time it against its clock."

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement; the spine's segments stand in the links ahead of the tiles' chains, so the tiles' scan inputs are rewired and are held at 0 with the scan enable, where nothing reads them"

# the sources are written by flow/me/power_sources.tcl from the routed grid
[[rebuilt]]
committed = "signoff/divot_me_sources.toml"
built = "build/me/power_sources.toml"
