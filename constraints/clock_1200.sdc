# ============================================================================
# clock_1200.sdc  Core clock period of the 1.2 GHz speed grade
# ============================================================================
# Times in ps. Read ahead of the mode's constraints, which take the period
# from it.

set ::clk_period 833
