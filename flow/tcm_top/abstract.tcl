# tcm_port abstract for the top, from the partition's placed database

read_db build/port/place.odb

# Every layer that the partition uses is blocked whole, pins aside, so the
# top routes over it on M7 only.
file mkdir build/top/views
write_abstract_lef -bloat_occupied_layers build/top/views/tcm_port.lef

# The abstract comes without SYMMETRY, which allows only R0, and the top
# mirrors u_port0 and u_port1 about the x axis. A partition is legal in any
# mirror, so the abstract states X and Y.
set lef [open build/top/views/tcm_port.lef]
set text [read $lef]
close $lef
if {![regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
  utl::error FLW 50 "The abstract has no CLASS BLOCK line"
}
set lef [open build/top/views/tcm_port.lef w]
puts -nonewline $lef $text
close $lef
