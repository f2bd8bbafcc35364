# ===========================================================================
# tdma.toml : sign-off of the top level
# ===========================================================================

include  = ["signoff/tdma.limits.toml", "signoff/tdma_power.toml"]
design   = "designs/tdma.json"
patience = 4

[files]
synth = "build/tdma/1_synth.v"
odb   = "build/tdma/6_final.odb"
gds   = "build/tdma/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdma.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdma.shift.sdc"]

# ---------------------------------------------------------------------------
# Hardened partition and macros
# ---------------------------------------------------------------------------

[[macro]]
name = "tdma_channel"
lef  = "build/tdma_channel/abstract/tdma_channel.lef"
gds  = "build/tdma_channel/6_final.gds"

[macro.lib]
slow    = "build/tdma_channel/abstract/tdma_channel_ss.lib"
typical = "build/tdma_channel/abstract/tdma_channel_tt.lib"
fast    = "build/tdma_channel/abstract/tdma_channel_ff.lib"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Power sources
# ---------------------------------------------------------------------------

# The grid stage (flow/top_pdn.tcl) writes its bump sources into
# reports/power_sources.toml, and signoff/tdma_power.toml is a copy of that
# file, included above. The top's own checks compare the two.

# ---------------------------------------------------------------------------
# Inserted test logic
# ---------------------------------------------------------------------------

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
[[inserted]]
hold   = { scan_en = 0, "u_channel_0/scan_in[0]" = 0, "u_channel_0/scan_in[1]" = 0, "u_channel_0/scan_in[2]" = 0, "u_channel_0/scan_in[3]" = 0, "u_channel_0/scan_in[4]" = 0, "u_channel_0/scan_in[5]" = 0, "u_channel_0/scan_in[6]" = 0, "u_channel_0/scan_in[7]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
