# ============================================================================
# clock_1060.sdc  Core clock period of the 1.06 GHz block
# ============================================================================
# Times in ps. Read ahead of the mode's constraints, which take the period
# from it.

set ::clk_period 943
