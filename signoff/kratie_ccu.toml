include = "signoff/kratie_ccu.limits.toml"
design = "designs/kratie_ccu.json"

[files]
synth = "build/kratie_ccu/synth.v"
odb = "build/kratie_ccu/final.odb"
gds = "build/kratie_ccu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kratie_ccu/kratie_ccu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kratie_ccu/kratie_ccu.sdc"]

# Gate-level runs have no cell delays. Behind the built clock tree a flop's
# clock arrives through several buffers, so in zero time it can see its
# neighbour's new output. A clock-to-output delay on the flops, far below
# any flop's real one, keeps each capture on the value before the edge.
[sim]
delay_ps = { "SDFHx1_ASAP7_75t_L" = 20 }

# fixed and ignored fields of the ports
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arid[0]", "axi_arid[1]", "axi_arid[2]", "axi_arid[3]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "AXI reads are aligned 32-byte INCR bursts of at most 16 beats with ID 0: the address's low five bits, the length's high four, the ID, size and burst type are constants of the interface"

[[allow]]
what = "unread_input"
names = ["gfe_data[81]", "gfe_data[82]", "gfe_data[83]", "gfe_data[84]", "gfe_data[85]", "gfe_data[86]", "gfe_data[87]", "gfe_data[88]", "gfe_data[89]", "gfe_data[90]", "gfe_data[91]", "gfe_data[92]", "gfe_data[93]", "gfe_data[94]", "gfe_data[95]", "gfe_data[96]", "gfe_data[97]", "gfe_data[98]", "gfe_data[99]", "gfe_data[100]", "gfe_data[101]", "gfe_data[102]", "gfe_data[103]", "gfe_data[104]", "gfe_data[105]", "gfe_data[106]", "gfe_data[107]", "gfe_data[108]", "gfe_data[109]", "gfe_data[110]", "gfe_data[111]", "gfe_data[112]", "gfe_data[113]", "gfe_data[114]", "gfe_data[115]", "gfe_data[116]", "gfe_data[117]", "gfe_data[118]", "gfe_data[119]", "gfe_data[120]", "gfe_data[121]", "gfe_data[122]", "gfe_data[123]", "gfe_data[124]", "gfe_data[125]", "axi_rid[0]", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "descriptor bits 125 to 81 are reserved, the read ID is always 0 because one ID is issued, and APB addresses are word aligned"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ccu_tile"
lef = "build/ccu_tile/views/ccu_tile.lef"
gds = "build/ccu_tile/final.gds"
lib = { slow = "build/ccu_tile/views/ccu_tile_slow.lib", typical = "build/ccu_tile/views/ccu_tile_typical.lib", fast = "build/ccu_tile/views/ccu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches chains 32 to 35 by placement, after synthesis; chains 0 to 31 run through the tiles"

# scan data into the tiles
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "in func scan_en is held at 0, so the tiles' scan inputs reach only the SI pins of scan flops, which capture D; the SDC makes scan data a false path there"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "axi_aresetn"]
modes = ["func"]
reason = "outside resets, each through a two-flop synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_rst_n_reg"]
reason = "the core's reset state, seen by the APB slave through a two-flop synchronizer in pclk"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_reg", "u_apb_regs.acknowledge_reg"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write_reg", "u_apb_slave.request_address_reg", "u_apb_slave.request_data_reg", "u_apb_regs.response_data_reg", "u_apb_regs.response_error_reg"]
reason = "held while the request or acknowledge that qualifies them is high, and read only after its synchronizer has seen it"
