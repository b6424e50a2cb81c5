# ============================================================================
# metal_patch.tcl : revision A1 logic patch on revision A's netlist
# ============================================================================

# ---------------------------------------------------------------- inputs
# Each input of the patch is an existing signal: the inverted output (qn) of
# a register of revision A, an input port behind its buffer, or the net that
# drives a pin before the patch.
set patch_inputs {
    axi_reset       {qn   u_clkrst.u_axi_reset_sync.second_stage}
    core_reset      {qn   u_clkrst.u_core_reset_sync.second_stage}
    address_held_n  {qn   u_csr.address_held_q}
    data_held_n     {qn   u_csr.data_held_q}
    strobe0_n       {qn   u_csr.write_strobe_q[0]}
    data3_n         {qn   u_csr.write_data_q[3]}
    word0_n         {qn   u_csr.write_word_q[0]}
    word1_n         {qn   u_csr.write_word_q[1]}
    word2_n         {qn   u_csr.write_word_q[2]}
    word3_n         {qn   u_csr.write_word_q[3]}
    word4_n         {qn   u_csr.write_word_q[4]}
    word5_n         {qn   u_csr.write_word_q[5]}
    word6_n         {qn   u_csr.write_word_q[6]}
    word7_n         {qn   u_csr.write_word_q[7]}
    word8_n         {qn   u_csr.write_word_q[8]}
    word9_n         {qn   u_csr.write_word_q[9]}
    event_valid_n   {qn   u_csr.event_valid_q}
    status0_n       {qn   u_csr.event_status_q[0]}
    araddr2         {port s_axi_araddr[2]}
    araddr3         {port s_axi_araddr[3]}
    araddr4         {port s_axi_araddr[4]}
    araddr5         {port s_axi_araddr[5]}
    araddr6         {port s_axi_araddr[6]}
    araddr7         {port s_axi_araddr[7]}
    araddr8         {port s_axi_araddr[8]}
    araddr9         {port s_axi_araddr[9]}
    araddr10        {port s_axi_araddr[10]}
    araddr11        {port s_axi_araddr[11]}
    rdata0_old      {pin  u_csr.s_axi_rdata[0] D}
    rdata1_old      {pin  u_csr.s_axi_rdata[1] D}
    rdata3_old      {pin  u_csr.s_axi_rdata[3] D}
    enable_old      {pin  u_gate_csr.u_icg ENA}
}

# ---------------------------------------------------------------- registers
# The three registers of revision A1, on spare scan flops of their clock:
# RTL name, clock, next state and output. The flops have an inverted output
# only, which the patch reads as *_n.
set patch_registers {
    u_csr.uncorrectable_clear_request_q  {clk_axi  request_d  request_n}
    u_csr.uncorrectable_clear_seen_q     {clk      request_q  seen_n}
    u_csr.uncorrectable_q                {clk      sticky_d   sticky_n}
}

# ---------------------------------------------------------------- gates
# Function, output and inputs. 0 and 1 are tied through the island's own
# tie cells.
set patch_gates {
    INV   request_q       request_n

    NOR2  write_a         axi_reset address_held_n
    NOR2  write_b         data_held_n strobe0_n
    NOR2  write_c         data3_n word1_n
    NAND2 word_a          word0_n word2_n
    NAND2 word_b          word3_n word4_n
    NAND2 word_c          word5_n word6_n
    NAND2 word_d          word7_n word8_n
    NOR2  word_low        word_a word_b
    NOR2  word_high       word_c word_d
    NAND2 write_ab        write_a write_b
    NAND2 write_cd        write_c word9_n
    NAND2 word_zero_n     word_low word_high
    NOR2  write_go        write_ab write_cd
    INV   write_go_n      write_go
    NOR2  request_d       write_go_n word_zero_n

    AOI21 keep            request_q seen_n sticky_n
    NOR2  set             event_valid_n status0_n
    NOR2  hold_n          set keep
    NOR2  sticky_d        hold_n core_reset

    NAND2 clear_pending   request_n seen_n
    NOR2  enable_n        enable_old clear_pending
    INV   enable_new      enable_n

    NOR2  read_a          araddr2 araddr4
    NOR2  read_b          araddr5 araddr6
    NOR2  read_c          araddr7 araddr8
    NOR2  read_d          araddr9 araddr10
    NAND2 read_ab         read_a read_b
    NAND2 read_cd         read_c read_d
    NOR2  read_low        read_ab read_cd
    NOR2  read_top        araddr11 araddr3
    NAND2 read_id_n       read_low read_top
    INV   read_id         read_id_n
    AND2  rdata0_new      rdata0_old read_id_n
    OR2   rdata1_new      rdata1_old read_id
    NOR2  sticky_read     sticky_n core_reset
    NAND2 read_status_a   read_low araddr3
    NOR2  read_status     read_status_a araddr11
    AO22  rdata3_new      rdata3_old 1 read_status sticky_read
}

# ---------------------------------------------------------------- outputs
# Pins that take a patch signal in place of their net.
set patch_outputs {
    rdata0_new  {u_csr.s_axi_rdata[0] D}
    rdata1_new  {u_csr.s_axi_rdata[1] D}
    rdata3_new  {u_csr.s_axi_rdata[3] D}
    enable_new  {u_gate_csr.u_icg ENA}
}
