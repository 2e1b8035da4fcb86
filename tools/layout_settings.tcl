# NOISE CURES
# The router's repairs buffer nets into and over hardened blocks against crosstalk, which
# no limit of the project asks for. At the top's first global route that came to 7,341
# buffers on 6,446 nets at the spine centre, so these cures are off.
set_signoff_parts -noise_cures 0

# REPAIR ON EXTRACTED WIRES
# The router's own repair of limits and setup on wires extracted with the kit's rules. It
# routes each round and undoes one that loses.
proc repair_extracted_wires {} {
  repair_routed_timing -rounds 2 -skip_hold \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin 8]
}
