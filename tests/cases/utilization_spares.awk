# ============================================================================
# utilization_spares.awk   Three islands of spare cells added to a DEF
# ============================================================================

# The cells go in unplaced, since the utilization figures read only the
# names and masters of the components.
BEGIN {
    library = "sky130_fd_sc_hd__"
    gate_count = split("inv buf nand2 nor2 xor2 xnor2 mux2 a21oi o21ai", gates, " ")
    for (island = 0; island < 3; island++) {
        add("spare_" island "_tie", "conb_1")
        for (gate = 1; gate <= gate_count; gate++) {
            for (size = 1; size <= 4; size *= 2) {
                add("spare_" island "_" gates[gate] "_" size "_0", gates[gate] "_" size)
            }
        }
        add("spare_" island "_sdfxtp_1_0", "sdfxtp_1")
        add("spare_" island "_sdfxtp_1_1", "sdfxtp_1")
        add("spare_" island "_diode_2_0", "diode_2")
    }
}

function add(name, cell) {
    added[++added_count] = "    - " name " " library cell " + UNPLACED ;"
}

/^COMPONENTS [0-9]+ ;/ {
    print "COMPONENTS " ($2 + added_count) " ;"
    next
}

/^END COMPONENTS/ {
    for (line = 1; line <= added_count; line++) {
        print added[line]
    }
}

{ print }
