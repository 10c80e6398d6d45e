# PARASITICS BY EXTRACTION CORNER
# Sign-off times the slow corner with max RC and the fast corner with min RC. The extractor
# takes a process corner as a model index of its rules file, and the kit's rules file holds a
# single model, index 0. Each corner is therefore extracted from that one model in a session of
# its own, so the max-RC and min-RC files carry the same values under their own corner names.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(RESULTS)/6_final.odb

set rc_corner $::env(RC_CORNER)
define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT).raw

# CORNER NOTE
# A comment below the header line names the corner and how the file was made.
set raw [open $::env(OUTPUT).raw]
set spef [open $::env(OUTPUT) w]
puts $spef [gets $raw]
puts $spef "// $rc_corner RC corner, extracted from the routed layout with model 0 of the kit's rules\
  file (rcx_patterns.rules), its only model, which serves the max-RC and the min-RC corner alike"
fcopy $raw $spef
close $raw
close $spef
file delete $::env(OUTPUT).raw
puts "handoff: $rc_corner RC parasitics written"
