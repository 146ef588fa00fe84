# Settings of the layout tool that OpenROAD's commands do not reach. A level's layout script sources this file
# through the PNR_SETTINGS variable of the flow's environment, once its design is loaded; the tool keeps the
# settings in the database, so the stages after it inherit them.
#
# No noise cures. Without this, the tool's repairs give every net that runs into or over a hardened block a
# sharper edge against crosstalk from its neighbours: on the first routed top (run record *Top: first detailed
# routes, the port paths and the hold buffers*) that
# was 6,221 nets and 5,843 buffers on the routed database (RSZ-9972, RSZ-9976), which tore up the route. No
# limit of the specification asks for it, and no check of sign-off, as its help describes them, judges crosstalk;
# slew, capacitance and fanout limits are still repaired.
set_signoff_parts -noise_cures 0
puts "tools: layout tool settings of [file tail [info script]] applied"
