# ============================================================================
# timing_unknown_line.sed  Renames the first setup check line of a report
# ============================================================================
0,/library setup time$/ s/library setup time$/library setup time, scaled/
