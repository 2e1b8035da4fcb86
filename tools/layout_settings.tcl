# NOISE CURES
# The router's repairs buffer nets into and over hardened blocks against crosstalk, which
# no limit of the project asks for. At the top's first global route that came to 7,341
# buffers on 6,446 nets at the spine centre, so these cures are off.
set_signoff_parts -noise_cures 0
