# The router's repairs also buffer nets against crosstalk, which no limit of the
# project asks for, so those cures are off in every layout session.
set_signoff_parts -noise_cures 0

# The router keeps the clock trunks to their layers up to the pins, where the global
# router's clock layer range alone lets them drop early.
proc keep_trunk_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
