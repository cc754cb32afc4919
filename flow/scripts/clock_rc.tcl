# Wire RC of the estimates before routing, fitted to extraction
#
# Sign-off extracts the routed block with the kit's extraction rules, while the stages before
# routing estimate wires from the platform's layer values (setRC.tcl). On the layout of
# r26-final (tree and global route of r22-cts and r23-grt, extraction of r28-signoff) the
# estimates read the registers' mean clock arrival 37 ps (tree step, placement estimate with
# M5's values) and 52 ps (global route) later than extraction at SS, and 21 and 31 ps at FF.
# Per net, extraction gave 0.775 times the global-route estimate's wire capacitance on the 1,087
# clock nets and 0.83 times on a sample of 4,198 signal nets (runs/clock-estimate.rst has the
# table and the fit).
#
# Global route keeps the platform's layer values: fitted layer values (capacitance 0.83 times on
# M2 and M3, 0.65 times on M4 to M7) brought the clock within 3 ps there too, but made the worst
# setup endpoint 27 ps optimistic against 7 ps with the platform's values, since long signal
# wires share M4 to M7 with the tree. The margins of the repair after global route are set from
# the measured shift instead (backend.mk).
#
# Tree step and the sessions that time the placed tree: clock wires at M5's resistance and
# 0.775 times its capacitance. On r26's tree the registers' mean arrival then reads 381.5 ps at
# SS and 233.7 ps at FF, against 378.6 and 234.9 ps extracted.
proc clock_wire_rc {} {
  set_wire_rc -clock -resistance 1.93005E-02 -capacitance [expr {0.775 * 1.71593E-01}]
}
