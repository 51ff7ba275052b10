# ============================================================================
#  spares.tcl    Verify's spare-cell groups
# ============================================================================

# The grid gives verify fewer groups than the lane for more cells, so each
# group holds more, the adders' XOR among them.
set spare_kinds {
    inv_0    INVx2_ASAP7_75t_R     lo
    inv_1    INVx2_ASAP7_75t_R     lo
    inv_2    INVx2_ASAP7_75t_R     lo
    buf_0    BUFx4_ASAP7_75t_R     lo
    buf_1    BUFx4_ASAP7_75t_R     lo
    nand2_0  NAND2x1_ASAP7_75t_R   hi
    nand2_1  NAND2x1_ASAP7_75t_R   hi
    nand2_2  NAND2x1_ASAP7_75t_R   hi
    nor2_0   NOR2x1_ASAP7_75t_R    lo
    nor2_1   NOR2x1_ASAP7_75t_R    lo
    nor2_2   NOR2x1_ASAP7_75t_R    lo
    aoi21_0  AOI21x1_ASAP7_75t_R   hi
    aoi21_1  AOI21x1_ASAP7_75t_R   hi
    oai21_0  OAI21x1_ASAP7_75t_R   lo
    oai21_1  OAI21x1_ASAP7_75t_R   lo
    ao22_0   AO22x1_ASAP7_75t_R    hi
    ao22_1   AO22x1_ASAP7_75t_R    hi
    xor2_0   XOR2x2_ASAP7_75t_R    lo
    xor2_1   XOR2x2_ASAP7_75t_R    lo
    dff_0    DFFHQNx1_ASAP7_75t_R  lo
    dff_1    DFFHQNx1_ASAP7_75t_R  lo
    dff_2    DFFHQNx1_ASAP7_75t_R  lo
    icg      ICGx1_ASAP7_75t_R     lo
}
