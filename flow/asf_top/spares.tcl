# ============================================================================
#  spares.tcl    Slice spare-cell groups in the channels and regions
# ============================================================================

# The top's area is channels 7.6 to 12.7 um across and a strip of 1.1 um
# beside the west lanes, which need about 48 groups for the reach against
# some 18,000 cells. Each group therefore holds one of each common kind and
# half of the others, alternating along a grid line, and one tie cell: an
# ECO that needs a high takes an inverter of the group. The strip takes
# columns of gates. The coarser pitch puts groups in the middle of the
# channels, and those that the crossings make redundant go.
set spare_pitch 42.0
set spare_rows  2

set spare_kinds {
    inv      INVx2_ASAP7_75t_R     lo
    buf      BUFx4_ASAP7_75t_R     lo
    nand2    NAND2x1_ASAP7_75t_R   lo
    nor2     NOR2x1_ASAP7_75t_R    lo
    aoi21    AOI21x1_ASAP7_75t_R   lo
    ao22     AO22x1_ASAP7_75t_R    lo
    dff      DFFHQNx1_ASAP7_75t_R  lo
}
set spare_kinds_odd {
    inv      INVx2_ASAP7_75t_R     lo
    buf      BUFx4_ASAP7_75t_R     lo
    nand2    NAND2x1_ASAP7_75t_R   lo
    nor2     NOR2x1_ASAP7_75t_R    lo
    oai21    OAI21x1_ASAP7_75t_R   lo
    xor2     XOR2x2_ASAP7_75t_R    lo
    icg      ICGx1_ASAP7_75t_R     lo
}
set spare_ties {
    tielo    TIELOx1_ASAP7_75t_R   L
}
set spare_column_kinds {
    inv      INVx2_ASAP7_75t_R     lo
    buf      BUFx4_ASAP7_75t_R     lo
    nand2    NAND2x1_ASAP7_75t_R   lo
    nor2     NOR2x1_ASAP7_75t_R    lo
    aoi21    AOI21x1_ASAP7_75t_R   lo
    oai21    OAI21x1_ASAP7_75t_R   lo
    ao22     AO22x1_ASAP7_75t_R    lo
    xor2     XOR2x2_ASAP7_75t_R    lo
}
