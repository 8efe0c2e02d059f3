# ==============================================================================
# pnr_gds_hook.tcl
# laypnr stream of the final layout
# ==============================================================================

# Cells stay instances of the kit's layouts; the macros have an abstract only
write_gds \
  -tech        $::env(KLAYOUT_TECH_FILE) \
  -cells       $::env(GDS_FILES) \
  -allow_empty $::env(GDS_ALLOW_EMPTY) \
  $::env(FINAL_GDS)
