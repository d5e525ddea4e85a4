# Settings of the router's own, applied to a design once it is linked and kept in its database

# The repair buffers nets into and over hardened blocks against switching neighbours, which no
# sign-off limit asks for: at the top's global route that took 17,343 buffers in 15,402 nets.
proc design_settings {} {
  set_signoff_parts -noise_cures 0
}
