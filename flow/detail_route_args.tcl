# The flow's own detailed-routing arguments, for the routing sessions that
# run outside its route stage.
set detail_route_args {}
append_env_var detail_route_args OR_SEED -or_seed 1
append_env_var detail_route_args OR_K -or_k 1
append_env_var detail_route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var detail_route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var detail_route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var detail_route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
