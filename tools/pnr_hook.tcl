# Settings of the router's own, applied to a design once it is linked and kept in its database

# The repair buffers nets into and over hardened blocks against switching neighbours, which no
# sign-off limit asks for: at the top's global route that took 17,343 buffers in 15,402 nets.
proc design_settings {} {
  set_signoff_parts -noise_cures 0
}

# Repair on the routed layout, extracted with the kit's rules, with the hold cells let in as in
# the flow's other hold repairs
proc routed_repair {hold_margin slew_margin {setup_margin 0}} {
  repair_routed_timing -extract_args "-ext_model_file $::platform/rcx_patterns.rules" \
    -setup_margin $setup_margin -hold_margin $hold_margin -design_args "-slew_margin $slew_margin"
}
