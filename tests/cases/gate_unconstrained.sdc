# Deliberate bad input for the flow gate: the partition's constraints with
# the span bus inputs cut, which leaves their first registers unconstrained
source [file dirname [info script]]/../../constraints/sre_strip.sdc
set_false_path -from [get_ports span_in_beat*]
