# ============================================================================
# ooc_clocks.py : rgmii_mac clock targets, a third above nominal
# ============================================================================

ctx.addClock("rx_clk_out", 166.7)
ctx.addClock("tx_clk", 166.7)
ctx.addClock("tx_clk_90", 166.7)
ctx.addClock("core_clk", 133.3)
