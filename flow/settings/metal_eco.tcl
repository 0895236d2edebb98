# ==============================================================================
# metal_eco.tcl : spare cells and nets of the BIST-end interrupt
# ==============================================================================

set stage_threads          8

# The change adds three registers to the register block and widens three of
# its registers' next-state logic. The map was written by hand from the
# register block's RTL, eco/bist_end_irq.patch and the base netlist. A net of
# the base layout is named by a pin on it, so that the map does not depend on
# the names that repair gave to buffered nets. Cells named _NNNNNN_ come from
# synthesis and keep their names through the layout.
#
# Base nets read by the change
#   _082905_/A   core reset, active high (the irq register's reset term)
#   _082376_/B   core reset, active low
#   _082379_/A1  low while CTRL is written or the core is in reset
#   _082379_/B1  its complement
#   _048765_/Y   a core register write
#   _082364_/Y   STATUS selected; _082364_/A its complement
#   _048743_/Y   CTRL not selected
#   _049507_/Y   write data bit 3
#   QN of the core_req, core_wdata[2] and BIST done registers
#
# New nets are named eco_*. The spares come from the islands beside the CTRL
# and STATUS registers (i00), the BIST done register (i03), the irq register
# (i07) and the read data registers (i01), and from two on the way between
# (i02, i05). The bist_end register takes the second flip-flop of i03, since
# the one of i00 could not be reached on M2 with the other wires held.
#
# Spare              Function
# spare_i00_flop_0   register bist_irq_en, CTRL bit 2
# spare_i00_or2_0    reset, or write data bit 2 low
# spare_i00_oai22_0  bist_irq_en next: load on a CTRL write, clear in reset
# spare_i03_flop_0   register bist_done_seen, BIST_STATUS.DONE one cycle late
# spare_i03_nor2_0   bist_done_seen next: DONE out of reset
# spare_i03_inv2_0   DONE
# spare_i03_and2_0   end of a run: DONE and not yet seen
# spare_i03_flop_1   register bist_end, STATUS bit 3
# spare_i00_and2_0   STATUS write
# spare_i00_aoi21_0  bist_end held: set, and no write of 1 to bit 3
# spare_i00_oa21_0   bist_end next: end of a run or held, out of reset
# spare_i00_nor2_0   bist_end and bist_irq_en
# spare_i07_ao21_0   irq next, with the BIST-end term
# spare_i00_inv2_0   bist_irq_en, driving south
# spare_i02_nor2_0   CTRL read
# spare_i01_ao21_0   read data bit 2 next, with CTRL.BIST_IRQ_EN
# spare_i00_inv4_0   bist_end, driving south
# spare_i05_nor2_0   STATUS read
# spare_i01_and2_0   STATUS read and bist_end
# spare_i01_or2_0    read data bit 3 next, with STATUS.BIST_END
#
# The spare flip-flops keep their scan pins on the tie cells, so the three
# registers are not on a scan chain.

set irq         {u_register_block.irq$_DFF_P_}
set rdata2      {u_register_block.core_rdata[2]$_DFFE_PP_}
set rdata3      {u_register_block.core_rdata[3]$_DFFE_PP_}
set core_req    {u_ahb_slave.core_req$_DFF_P_}
set wdata2      {u_ahb_slave.core_wdata[2]$_DFFE_PP_}
set bist_done   {u_mbist.done$_DFFE_PP_}

set reset       {pin _082905_ A}
set reset_n     {pin _082376_ B}

# Spare cell, then its pins and their nets
set eco_spares [list \
  spare_i00_flop_0 [list \
    CLK [list clock $irq] \
    D   {net bist_irq_en_next} \
    QN  {net bist_irq_en_n}] \
  spare_i00_or2_0 [list \
    A   $reset \
    B   [list pin $wdata2 QN] \
    Y   {net bist_irq_en_data_n}] \
  spare_i00_oai22_0 [list \
    A1  {pin _082379_ A1} \
    A2  {net bist_irq_en_data_n} \
    B1  {pin _082379_ B1} \
    B2  {net bist_irq_en_n} \
    Y   {net bist_irq_en_next}] \
  \
  spare_i03_flop_0 [list \
    CLK [list clock $irq] \
    D   {net bist_done_seen_next} \
    QN  {net bist_done_seen_n}] \
  spare_i03_nor2_0 [list \
    A   $reset \
    B   [list pin $bist_done QN] \
    Y   {net bist_done_seen_next}] \
  spare_i03_inv2_0 [list \
    A   [list pin $bist_done QN] \
    Y   {net bist_done}] \
  spare_i03_and2_0 [list \
    A   {net bist_done} \
    B   {net bist_done_seen_n} \
    Y   {net bist_end_set}] \
  \
  spare_i03_flop_1 [list \
    CLK [list clock $irq] \
    D   {net bist_end_next} \
    QN  {net bist_end_n}] \
  spare_i00_and2_0 [list \
    A   {pin _048765_ Y} \
    B   {pin _082364_ Y} \
    Y   {net status_write}] \
  spare_i00_aoi21_0 [list \
    A1  {net status_write} \
    A2  {pin _049507_ Y} \
    B   {net bist_end_n} \
    Y   {net bist_end_hold}] \
  spare_i00_oa21_0 [list \
    A1  {net bist_end_set} \
    A2  {net bist_end_hold} \
    B   $reset_n \
    Y   {net bist_end_next}] \
  \
  spare_i00_nor2_0 [list \
    A   {net bist_end_n} \
    B   {net bist_irq_en_n} \
    Y   {net bist_irq}] \
  spare_i07_ao21_0 [list \
    A1  $reset_n \
    A2  {net bist_irq} \
    B   [list pin $irq D] \
    Y   {net irq_next}] \
  \
  spare_i00_inv2_0 [list \
    A   {net bist_irq_en_n} \
    Y   {net bist_irq_en}] \
  spare_i02_nor2_0 [list \
    A   [list pin $core_req QN] \
    B   {pin _048743_ Y} \
    Y   {net ctrl_read}] \
  spare_i01_ao21_0 [list \
    A1  {net ctrl_read} \
    A2  {net bist_irq_en} \
    B   [list pin $rdata2 D] \
    Y   {net rdata2_next}] \
  \
  spare_i00_inv4_0 [list \
    A   {net bist_end_n} \
    Y   {net bist_end}] \
  spare_i05_nor2_0 [list \
    A   [list pin $core_req QN] \
    B   {pin _082364_ A} \
    Y   {net status_read}] \
  spare_i01_and2_0 [list \
    A   {net status_read} \
    B   {net bist_end} \
    Y   {net status_read_bist_end}] \
  spare_i01_or2_0 [list \
    A   [list pin $rdata3 D] \
    B   {net status_read_bist_end} \
    Y   {net rdata3_next}] \
]

# Base register pins that move to the widened next-state logic
set eco_rewires [list \
  $irq    D {net irq_next} \
  $rdata2 D {net rdata2_next} \
  $rdata3 D {net rdata3_next} \
]
