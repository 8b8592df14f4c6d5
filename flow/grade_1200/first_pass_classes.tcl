# Path classes of the grade's first pass
#
# A class is {name title parts}. Each part is a dict of name lists: from and from_except name start registers,
# macros and input ports, through names macro pins, to and to_except name endpoint pins and output ports. A * in a
# name matches any characters, and brackets are literal. A part without from or to takes every start or end. The
# worst path of each endpoint over all parts of a class counts once.

# Partition pipeline stages K, M, R, A and W
set classes(kse_partition) {
  {adder "Stage A carry-propagate add (g_coeff[*].u_adder.result)" {
    {to {g_coeff[*].u_adder.result[*]*/D}}
  }}
  {expander "Stage K Kreyvium expanders (g_coeff[*].u_expander)" {
    {to {g_coeff[*].u_expander.*} to_except {*/SI}}
  }}
  {lanes "Stage M Booth selection and carry-save tree (u_lane to u_adder.sum, carry)" {
    {to {g_coeff[*].u_adder.sum[*]*/D g_coeff[*].u_adder.carry[*]*/D g_coeff[*].g_lane[*].u_lane.*/D}}
  }}
  {read_data "Stage R read data after the accumulator bank (fakeregfile_128x64 rdata_out)" {
    {through {g_bank[*].u_bank.u_macro/rdata_out*}}
  }}
  {write_data "Stage W write data to the bank (fakeregfile_128x64 wdata_in)" {
    {to {g_bank[*].u_bank.u_macro/wdata_in*}}
  }}
}

# Top datapaths and boundaries
set classes(assens_kse) {
  {body_mac "Body MAC product: Booth terms, carry-save accumulate, resolve (u_body)" {
    {to {u_body.select_body[*]*/D u_body.select_digit[*]*/D u_body.term_low[*]*/D u_body.term_high[*]*/D
         u_body.carry_low*/D u_body.carry_high*/D u_body.sum_vector[*]*/D u_body.carry_vector[*]*/D
         u_body.low_carry*/D u_body.result_value[*]*/D u_body.result_flag*/D}}
  }}
  {secded "SEC-DED decode after the input buffer SRAM (fakeram7_2048x39 rd_out, u_digit.raw_word)" {
    {through {u_ibuf*.u_macro/rd_out*}}
    {from {u_digit.raw_word[*]*}}
  }}
  {digit "Digit unit, other paths (u_digit)" {
    {from {u_digit.*} from_except {u_digit.raw_word[*]*}}
    {from_except {u_digit.raw_word[*]* u_ibuf*.u_macro} to {u_digit.*}}
  }}
  {body_inputs "Key body stream inputs (s_body_tdata, s_body_tvalid, s_body_tlast)" {
    {from {s_body_tdata[*] s_body_tvalid s_body_tlast}}
  }}
  {body_ready "Key body stream ready output (s_body_tready)" {
    {to {s_body_tready}}
  }}
  {into_partitions "Into the partitions (ending at u_part*/ pins)" {
    {to {u_part*/*}}
  }}
  {out_of_partitions "Out of the partitions (starting from u_part*/ pins)" {
    {from {u_part*}}
  }}
}
