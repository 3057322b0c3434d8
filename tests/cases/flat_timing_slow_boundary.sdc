# deliberate test bug
# 300 fF of extra wire on the grant into engine 3, so that one boundary path misses setup
set_load 300 [get_nets -of_objects [get_pins u_engine_3/unload_grant]]
