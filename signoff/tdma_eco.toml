# ===========================================================================
# tdma_eco.toml : sign-off of the top level, ECO revision
# ===========================================================================

include  = ["signoff/tdma.limits.toml", "signoff/tdma_power.toml"]
design   = "designs/tdma.json"
patience = 4

# The base and ECO folders can be named on the command line (-D base=...),
# so that a copy of a run can be judged beside the one that make builds.
[vars]
base        = "build/tdma"
eco         = "build/tdma_eco"
channel_eco = "build/tdma_channel_eco"

# The base's final netlist stands as the synthesized one, so that equiv
# proves the ECO's netlist equal to the frozen netlist itself.
[files]
synth = "$base/6_final.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/tdma.eco.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdma.shift.sdc"]

# ---------------------------------------------------------------------------
# ECO port budgets
# ---------------------------------------------------------------------------

# The read port and the write ports take 100 ps more outside than the
# specification's base budgets, which stay in force through the limits.
[[timing.port]]
name      = ["axi_ar*", "axi_r*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = ["spw*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

# Pins and pin order are not kept, because the read bus moves to the east
# third of the south edge. An exception for those pins would also excuse
# logic changes on the port nets of the same names.
[frozen]
start = "$base/6_final.odb"
keep  = ["ports", "clock_tree", "logic", "outline"]

# Instances added and moved, as a share of the base's placed cells
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 12

# ---------------------------------------------------------------------------
# Hardened partition and macros
# ---------------------------------------------------------------------------

# The partition's own ECO run judges it at the ECO budgets.
[[macro]]
name   = "tdma_channel"
lef    = "$channel_eco/abstract/tdma_channel.lef"
gds    = "$channel_eco/6_final.gds"
report = "build/signoff/tdma_channel_eco/report.json"

[macro.lib]
slow    = "$channel_eco/abstract/tdma_channel_ss.lib"
typical = "$channel_eco/abstract/tdma_channel_tt.lib"
fast    = "$channel_eco/abstract/tdma_channel_ff.lib"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Power sources
# ---------------------------------------------------------------------------

# The ECO leaves the grid and the bumps as they are, so the base's table
# of bump sources, which the grid stage writes, holds for it too.

# ---------------------------------------------------------------------------
# Constant outputs and unread inputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize", "axi_arburst"]
reason = "reads are whole 64-byte lines of one or two beats, INCR and size 6 (interface specification, read port)"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp", "axil_rresp"]
reason = "the register port always responds OKAY, unmapped addresses included (interface specification, register port)"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "the read tracker counts each read's beats by ID, so the last-beat flag is not needed (interface specification, read port)"

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "registers are word aligned and every writable field lies in the low byte of its register, so the address's byte offset, the upper data bytes and their strobes are never read"

# The top's own chain segment ends on partition 0's scan inputs, which the
# RTL ties to the scan_in ports, so they are compared as held.

# ---------------------------------------------------------------------------
# Inserted test logic
# ---------------------------------------------------------------------------

# The frozen netlist already holds the scan chains, so equiv compares them
# too. Partition 0's scan inputs are tied to the scan_in ports in the RTL
# and rewired to the top's own segment by the stitch.
[[inserted]]
hold   = { scan_en = 0, "u_channel_0/scan_in[0]" = 0, "u_channel_0/scan_in[1]" = 0, "u_channel_0/scan_in[2]" = 0, "u_channel_0/scan_in[3]" = 0, "u_channel_0/scan_in[4]" = 0, "u_channel_0/scan_in[5]" = 0, "u_channel_0/scan_in[6]" = 0, "u_channel_0/scan_in[7]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flops are swapped in and chains stitched after synthesis, and the frozen netlist holds them"
