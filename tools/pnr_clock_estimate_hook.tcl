# ==============================================================================
# pnr_clock_estimate_hook.tcl
# laypnr wire estimate of the 5600 grade from the clock tree on
# ==============================================================================

# Placement estimates from the kit's extraction rules, the file that the
# route stage extracts with. laypnr's default estimate read the grade's clock
# arrival 31 ps late and its macro tap nets up to 49 ps slow, and ignores
# set_wire_rc -clock at this stage; the rules read within 1 ps on average
# (run g5600-clock-estimate). Data nets are estimated from the rules too.
set_extraction_rules_file $::env(RCX_RULES)
puts "Clock estimate: placement estimates from the extraction rules [file tail $::env(RCX_RULES)]"
