# one spare group: kind, cell, count
inv    INVx2_ASAP7_75t_R    2
buf    BUFx2_ASAP7_75t_R    1
bufx4  BUFx4_ASAP7_75t_R    1
nand2  NAND2x1_ASAP7_75t_R  1
nor2   NOR2x1_ASAP7_75t_R   1
and2   AND2x2_ASAP7_75t_R   1
or2    OR2x2_ASAP7_75t_R    1
nand3  NAND3x1_ASAP7_75t_R  1
nor3   NOR3x1_ASAP7_75t_R   1
and3   AND3x1_ASAP7_75t_R   1
or3    OR3x1_ASAP7_75t_R    1
aoi21  AOI21x1_ASAP7_75t_R  1
oai21  OAI21x1_ASAP7_75t_R  1
aoi22  AOI22x1_ASAP7_75t_R  1
oai22  OAI22x1_ASAP7_75t_R  1
xor2   XOR2x1_ASAP7_75t_R   1
mux    AO22x1_ASAP7_75t_R   1
tie    TIELOx1_ASAP7_75t_R  1
