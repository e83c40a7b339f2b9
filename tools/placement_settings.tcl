# laypnr settings for global placement

# Seed of the placer's random choices, where the session names one. laypnr's default is 1.
set placement_seed_options [list -random_seed $::env(PLACE_SEED)]
