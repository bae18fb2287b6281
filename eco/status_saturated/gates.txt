# STATUS bit 3 in the spares of group g34, beside the register block's
# decode. rsp_rdata[3] takes SATURATED where a read of the misc page with
# index 1 loads it:
#   saturated  = (framing_count == 0xffff) | (dropped_count == 0xffff)
#   status     = a6 | (!a5 & !a4), with a0 and not a1, a2 (core_address)
#   rdata3_new = rdata3_d | (access_valid & !mcs_capture & status & saturated)
# The release's registers have QN outputs only, and the ECO of release 1.1
# left the inverted AND of bits 14:0 of each counter on a net of its own.
#
# The AND of FRAMING's bits 14:0 also feeds the counter's own increment, its
# worst path, so a spare buffer of group g36 beside it takes the long wire.
#
# cell               pin  source
spare_g36_buf        A    pin eco_47257 Y
spare_g36_buf        Y    new fix_framing_full_n
spare_g34_oai22      A1   new fix_framing_full_n
spare_g34_oai22      A2   pin u_ingest/framing_count[15] QN
spare_g34_oai22      B1   pin eco_47324 Y
spare_g34_oai22      B2   pin u_ingest/dropped_count[15] QN
spare_g34_oai22      Y    new fix_saturated
spare_g34_aoi21      A1   pin u_regs/core_address[5] QN
spare_g34_aoi21      A2   pin u_regs/core_address[4] QN
spare_g34_aoi21      B    pin _46226_ Y
spare_g34_aoi21      Y    new fix_status_page_n
spare_g34_nor2       A    pin u_regs/access_valid QN
spare_g34_nor2       B    pin u_regs/core_address[0] QN
spare_g34_nor2       Y    new fix_read_odd
spare_g34_and3       A    pin u_regs/mcs_capture QN
spare_g34_and3       B    pin u_regs/core_address[1] QN
spare_g34_and3       C    pin u_regs/core_address[2] QN
spare_g34_and3       Y    new fix_index_low
spare_g34_nand3      A    new fix_saturated
spare_g34_nand3      B    new fix_read_odd
spare_g34_nand3      C    new fix_index_low
spare_g34_nand3      Y    new fix_set_n
spare_g34_oai21      A1   new fix_set_n
spare_g34_oai21      A2   new fix_status_page_n
spare_g34_oai21      B    pin _47051_ Y
spare_g34_oai21      Y    new fix_rdata3
u_regs/rsp_rdata[3]  D    new fix_rdata3
