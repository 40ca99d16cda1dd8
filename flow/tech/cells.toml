# Cells by role, as base names with the flavours that may give them. The
# set-up expands each name to <base>_ASAP7_75t_<suffix> and fails on a name
# that the kit does not have. Every cell of the kit that no list names is
# dont_use, and is left out of the run-time Liberty.

suffix = { LVT = "L", RVT = "R", SLVT = "SL" }

# every level holds at most this share of SLVT cells (the specification's limit)
slvt_limit_pct = 35

# Signal cells. The xp and x1p sizes stay out, as the platform's own flow
# keeps them out, because their pins crowd M1 and M2 and their drive is weak
# at SS. The full adder, the clock inverters and the tie cells are listed
# elsewhere or not at all.
[signal]
flavours = ["LVT", "RVT", "SLVT"]
cells = [
  "INVx1", "INVx2", "INVx3", "INVx4", "INVx5", "INVx6", "INVx8", "INVx11", "INVx13",
  "BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx12f", "BUFx16f",
  "BUFx24",
  "NAND2x1", "NAND2x2", "NAND3x1", "NAND3x2",
  "NOR2x1", "NOR2x2", "NOR3x1", "NOR3x2",
  "AND2x2", "AND2x4", "AND2x6", "AND3x1", "AND3x2", "AND3x4", "AND4x1", "AND4x2", "AND5x1", "AND5x2",
  "OR2x2", "OR2x4", "OR2x6", "OR3x1", "OR3x2", "OR3x4", "OR4x1", "OR4x2", "OR5x1", "OR5x2",
  "XOR2x1", "XOR2x2", "XNOR2x1", "XNOR2x2",
  "MAJx2", "MAJx3",
  "AOI21x1", "AOI211x1", "AOI22x1", "AOI221x1",
  "OAI21x1", "OAI22x1",
  "AO21x1", "AO21x2", "AO211x2", "AO22x1", "AO22x2", "AO221x1", "AO221x2", "AO222x2",
  "AO31x2", "AO32x1", "AO32x2", "AO322x2", "AO33x2",
  "AO331x1", "AO331x2", "AO332x1", "AO332x2", "AO333x1", "AO333x2",
  "OA21x2", "OA211x2", "OA22x2", "OA221x2", "OA222x2", "OA31x2", "OA33x2",
  "OA331x1", "OA331x2", "OA332x1", "OA332x2", "OA333x1", "OA333x2",
]

[tie]
flavours = ["LVT"]
cells = ["TIEHIx1", "TIELOx1"]

# Flops and clock cells come in the first flavour only, LVT. Its flops launch
# about 20 ps sooner than RVT ones at SS (59 against 78 ps from clock to QN),
# and neither the flops nor the tree then draw on the SLVT share, which is
# kept for the repair of critical logic.
[flops]
flavours = ["LVT"]
synthesis = ["DFFHQNx1"]
scan = ["SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"]

[clock]
flavours = ["LVT"]
buffers = ["BUFx4", "BUFx6f", "BUFx8", "BUFx12f", "BUFx16f", "BUFx24"]
inverters = ["CKINVDCx5p33", "CKINVDCx6p67", "CKINVDCx8", "CKINVDCx9p33", "CKINVDCx10", "CKINVDCx12", "CKINVDCx16", "CKINVDCx20"]
gates = ["ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx5", "ICGx2p67DC", "ICGx4DC", "ICGx5p33DC", "ICGx6p67DC", "ICGx8DC"]

# Hold repair takes RVT delay cells, which give about a fifth more delay than
# LVT ones of the same area at FF, so fewer cells are needed at the SRAM inputs.
[hold]
flavours = ["RVT"]
cells = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2"]

# physical only, no Liberty view
[physical]
flavours = ["LVT", "RVT", "SLVT"]
tap = ["TAPCELL"]
fill = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
