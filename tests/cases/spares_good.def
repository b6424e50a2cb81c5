# ============================================================================
# spares_good.def : one spare island that meets every spare cell target
# ============================================================================
# The island holds a flop of each clock and every gate kind. Its INVx3 is in
# use, the rest are tied off, and both flops sit in the scan chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gcdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 21 ;
    - clkbuf_root BUFx4_ASAP7_75t_R + PLACED ( 12000 6000 ) N ;
    - u_scan_enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 12000 14000 ) N ;
    - u_clkrst.u_axi_clock_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 14000 14000 ) N ;
    - u_gate_unit.u_icg ICGx1_ASAP7_75t_R + PLACED ( 14000 6000 ) N ;
    - r_data SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - r_csr SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - u_logic NAND2xp5_ASAP7_75t_R + PLACED ( 28000 6000 ) N ;
    - spare_c00r00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 18000 9720 ) N ;
    - spare_c00r00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 19000 9720 ) N ;
    - spare_c00r00_nand2 NAND2xp5_ASAP7_75t_R + FIXED ( 20000 9720 ) N ;
    - spare_c00r00_nor2 NOR2xp33_ASAP7_75t_R + FIXED ( 21000 9720 ) N ;
    - spare_c00r00_aoi21 AOI21xp5_ASAP7_75t_R + FIXED ( 22000 9720 ) N ;
    - spare_c00r00_oai22 OAI22xp5_ASAP7_75t_R + FIXED ( 23000 9720 ) N ;
    - spare_c00r00_xnor2 XNOR2xp5_ASAP7_75t_R + FIXED ( 18000 9990 ) N ;
    - spare_c00r00_ao22 AO22x1_ASAP7_75t_R + FIXED ( 19000 9990 ) N ;
    - spare_c00r00_inv1 INVx1_ASAP7_75t_R + FIXED ( 20500 9990 ) N ;
    - spare_c00r00_inv3 INVx3_ASAP7_75t_R + FIXED ( 21000 9990 ) N ;
    - spare_c00r00_buf2 BUFx2_ASAP7_75t_R + FIXED ( 22000 9990 ) N ;
    - spare_c00r00_buf4 BUFx4_ASAP7_75t_R + FIXED ( 23000 9990 ) N ;
    - spare_c00r00_flop_clk0 SDFHx1_ASAP7_75t_R + FIXED ( 18000 10260 ) N ;
    - spare_c00r00_flop_axi0 SDFHx1_ASAP7_75t_R + FIXED ( 22000 10260 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 1000 ) N ;
    - axi_phase + NET axi_phase + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 2000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 12 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10000 ) N ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 10000 ) N ;
END PINS
NETS 17 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
    - clk_root ( clkbuf_root Y ) ( u_clkrst.u_axi_clock_gate.u_icg CLK ) ( u_gate_unit.u_icg CLK )
      ( spare_c00r00_flop_clk0 CLK ) + USE CLOCK ;
    - clk_axi ( u_clkrst.u_axi_clock_gate.u_icg GCLK ) ( r_csr CLK ) ( spare_c00r00_flop_axi0 CLK ) + USE CLOCK ;
    - clk_gated ( u_gate_unit.u_icg GCLK ) ( r_data CLK ) + USE CLOCK ;
    - axi_phase ( PIN axi_phase ) ( u_clkrst.u_axi_clock_gate.u_icg ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan_enable_buffer A ) + USE SIGNAL ;
    - scan_enable_buffered ( u_scan_enable_buffer Y ) ( r_data SE ) ( r_csr SE ) ( spare_c00r00_flop_clk0 SE )
      ( spare_c00r00_flop_axi0 SE ) ( u_clkrst.u_axi_clock_gate.u_icg SE ) ( u_gate_unit.u_icg SE ) + USE SIGNAL ;
    - in_data ( PIN in_data ) ( r_data D ) ( r_csr D ) ( u_gate_unit.u_icg ENA ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( r_data SI ) + USE SIGNAL ;
    - r_data_qn ( r_data QN ) ( spare_c00r00_flop_clk0 SI ) ( u_logic A ) + USE SIGNAL ;
    - spare_c00r00_flop_clk0_qn ( spare_c00r00_flop_clk0 QN ) ( r_csr SI ) + USE SIGNAL ;
    - r_csr_qn ( r_csr QN ) ( spare_c00r00_flop_axi0 SI ) ( spare_c00r00_inv3 A ) + USE SIGNAL ;
    - csr_inverted ( spare_c00r00_inv3 Y ) ( u_logic B ) + USE SIGNAL ;
    - out_data ( PIN out_data ) ( u_logic Y ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_c00r00_flop_axi0 QN ) + USE SIGNAL ;
    - spare_c00r00_one ( spare_c00r00_tiehi H ) ( spare_c00r00_nand2 A ) ( spare_c00r00_nand2 B ) + USE SIGNAL ;
    - spare_c00r00_zero ( spare_c00r00_tielo L ) ( spare_c00r00_nor2 A ) ( spare_c00r00_nor2 B )
      ( spare_c00r00_aoi21 A1 ) ( spare_c00r00_aoi21 A2 ) ( spare_c00r00_aoi21 B )
      ( spare_c00r00_oai22 A1 ) ( spare_c00r00_oai22 A2 ) ( spare_c00r00_oai22 B1 ) ( spare_c00r00_oai22 B2 )
      ( spare_c00r00_xnor2 A ) ( spare_c00r00_xnor2 B )
      ( spare_c00r00_ao22 A1 ) ( spare_c00r00_ao22 A2 ) ( spare_c00r00_ao22 B1 ) ( spare_c00r00_ao22 B2 )
      ( spare_c00r00_inv1 A ) ( spare_c00r00_buf2 A ) ( spare_c00r00_buf4 A )
      ( spare_c00r00_flop_clk0 D ) ( spare_c00r00_flop_axi0 D ) + USE SIGNAL ;
END NETS
END DESIGN
