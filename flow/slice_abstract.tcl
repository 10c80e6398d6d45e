source flow/libraries.tcl

read_db $::env(RESULTS)/2_place.odb

# SLICE ABSTRACT
# Layers M1 to M5 are closed over the whole slice, so the top routes over it on M6 and M7 alone.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/evr_slice_placed.lef

# TIMING VIEW
# The constraints leave out their driving cells here, which would count into every arc. Clocks
# are ideal, so the view serves the top's placement until the slice's tree is built.
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name evr_slice_placed_slow $::env(RESULTS)/evr_slice_placed_slow.lib
