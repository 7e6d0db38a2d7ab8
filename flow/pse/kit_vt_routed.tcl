# pse kit-update ECO, second Vt-swap stage: on the electrical stage's database and its own extraction
#
# The electrical stage's new buffers and sized clock buffers change the guides around them, and its
# routing of every net moved some wires that no repair had seen: the thirteenth pass's fix read
# +5.5 ps at the end of that stage and -3.7 ps on the final extraction (u_crossbar.source_word[490]
# into dest_data[42], one wire 10 ps longer). This stage swaps Vt again on the routed database's own
# extraction and routes every net again along the same guides, which in the first Vt-swap stage
# gave back its slack on the new extraction within 0.1 ps.
source flow/lib/flow.tcl
set from $::env(FLOW_FROM)

# Extraction in a session of its own, as in the electrical stage
set handle [open $build/${from}_extract.tcl w]
puts $handle [join [list \
  "# Written by flow/pse/kit_vt_routed.tcl: extraction of $from in a session of its own" \
  [list read_db $build/$from.odb] \
  "define_process_corner -ext_model_index 0 X" \
  [list extract_parasitics -ext_model_file [stage_rcx_rules]] \
  [list write_spef $build/$from.spef]] "\n"]
close $handle
exec openroad -no_init -exit $build/${from}_extract.tcl >@ stdout 2>@ stderr

source flow/pse/kit_reroute.tcl
source flow/vt_eco.tcl
