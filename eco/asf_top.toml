# ============================================================================
#  asf_top.toml    Version field change of the top in spare gates
# ============================================================================

level = "asf_top"
patch = "asf_top.patch"

# The read data is a mux of data_index. _15790_ gives the index decode of
# ID inverted (high for every other register), so bit 8 loses ID's 1 by an
# AND with it, and bit 9 gains ID's 1 where its output inverter reads the
# same AND. AO22 cells with their second pair on the low tie serve as the
# ANDs.
[[gate]]
name = "version_bit8"
kind = "ao22"
pins = { A1 = "pin:output9790/A", A2 = "pin:_15790_/Y", B1 = "tie:lo", B2 = "tie:lo", Y = "new:version_bit8" }

[[move]]
pin = "output9790/A"
to = "new:version_bit8"

[[gate]]
name = "version_bit9_n"
kind = "ao22"
pins = { A1 = "pin:_15799_/A", A2 = "pin:_15790_/Y", B1 = "tie:lo", B2 = "tie:lo", Y = "new:version_bit9_n" }

[[move]]
pin = "_15799_/A"
to = "new:version_bit9_n"
