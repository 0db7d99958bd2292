# The router's repairs also cure nets that switching neighbours might disturb, such as wires into or
# over the lanes. No limit of the sign-off asks for these, and they took 5,000 to 7,000 buffers at
# global route, so they are turned off. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# The channels' rows are about a fifth full, so repair may spend area on speed.
set_opt_config -area_per_period 20
