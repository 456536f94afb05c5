# deliberate test bug: wire resistance and capacitance of the nets whose names
# match NETS (a regular expression, all nets when empty) are multiplied by
# FACTOR in an extracted SPEF.

BEGIN {
    if (FACTOR == "") FACTOR = 4
}

/^\*NAME_MAP/ { in_map = 1; print; next }
in_map && /^\*[0-9]+ / {
    if (NETS == "" || $2 ~ NETS) chosen[$1] = 1
    print
    next
}
in_map && /^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)/ { in_map = 0 }

/^\*D_NET / {
    scaled = NETS == "" || ($2 in chosen) || $2 ~ NETS
    if (scaled) { $3 = $3 * FACTOR; count++ }
    section = ""
    print
    next
}
/^\*(CAP|RES)$/ { section = $1; print; next }
/^\*(CONN|END)$/ { section = ""; print; next }
scaled && section != "" && NF >= 3 { $NF = $NF * FACTOR }
{ print }

END {
    if (count == 0) {
        print "scale_parasitics: no net matches " NETS > "/dev/stderr"
        exit 1
    }
}
