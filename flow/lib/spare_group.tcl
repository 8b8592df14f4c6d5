# Spare cell group

# Each entry is a kind, its master and the tie that holds its inputs. Gate inputs sit at the value that leaves an
# unused input transparent when the gate is used with fewer inputs (a NAND3 as a NAND2, an AO22 as an OR2), so an
# ECO rewires only the pins that it uses. The flops' clock, data, scan input and enable are held low, which keeps
# them off the clock tree and out of every chain. The kit has no OA22 at x1.
set spare_group {
  {sdfh0 SDFHx1_ASAP7_75t_L lo} {sdfh1 SDFHx1_ASAP7_75t_L lo}
  {nand2 NAND2x1_ASAP7_75t_L hi} {nor2 NOR2x1_ASAP7_75t_L lo} {nand3 NAND3x1_ASAP7_75t_L hi}
  {nor3 NOR3x1_ASAP7_75t_L lo} {aoi22 AOI22x1_ASAP7_75t_L hi} {oai22 OAI22x1_ASAP7_75t_L lo}
  {ao22 AO22x1_ASAP7_75t_L hi} {xor2 XOR2x1_ASAP7_75t_L lo} {xnor2 XNOR2x1_ASAP7_75t_L lo}
  {oa22 OA22x2_ASAP7_75t_L lo} {inv0 INVx2_ASAP7_75t_L lo} {inv1 INVx2_ASAP7_75t_L lo} {buf BUFx2_ASAP7_75t_L lo}
  {tiehi TIEHIx1_ASAP7_75t_L -} {tielo TIELOx1_ASAP7_75t_L -}
}

# the group's cells in its two rows, left to right
set spare_rows {
  {sdfh0 nand2 nor2 nand3 nor3 aoi22 tiehi tielo}
  {sdfh1 oai22 ao22 xor2 xnor2 oa22 inv0 inv1 buf}
}
