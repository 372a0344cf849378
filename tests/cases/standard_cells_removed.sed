# ============================================================================
# standard_cells_removed.sed  Keeps only the macros of a DEF
# ============================================================================
/^COMPONENTS /,/^END COMPONENTS/{/^ *- [^ ]* [^ ]*_ASAP7_75t_/d}
/^NETS /,/^END NETS/d
