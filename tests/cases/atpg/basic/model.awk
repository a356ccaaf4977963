# responses of basic.v worked by hand, checked against every pattern of a pattern file
# stuck-at clk: f0 <- a, f1 <- 0, f2 <- q0 ? e ^ q1 : q2 (behind g_gate), f3 <- !q2
# stuck-at reset: every flop cleared; chain: unload equals load
# outputs strobed before the pulse: scan_out = q3, y = q1
# transition clk: the same step twice with the inputs held
function step(state, after) {
    after[0] = pi["a"]
    after[1] = 0
    after[2] = state[0] ? (pi["e"] != state[1]) : state[2]
    after[3] = !state[2]
}
/^set / { set = $2 }
/^input / { inputs[++count] = $2 }
/^pattern / { kind = $3; patterns++ }
/^pi / { for (i = 1; i <= count; i++) pi[inputs[i]] = substr($2, i, 1) + 0 }
/^po / { po = $2 }
/^load 0 / { load = $3; for (i = 0; i < 4; i++) q[i] = substr(load, i + 1, 1) + 0 }
/^unload 0 / {
    if (kind == "chain") {
        expected = load
        strobe = "XX"
    } else if (kind == "reset") {
        expected = "0000"
        strobe = "XX"
    } else {
        step(q, one)
        if (set == "transition") {
            step(one, two)
            for (i = 0; i < 4; i++) one[i] = two[i]
        }
        expected = ""
        for (i = 0; i < 4; i++) expected = expected one[i]
        strobe = set == "transition" ? "XX" : q[3] "" q[1]
    }
    if ($3 != expected || po != strobe) {
        printf "pattern %d (%s): unload %s po %s, expected %s and %s\n", patterns - 1, kind, $3, po, expected, strobe
        bad++
    }
}
END {
    if (patterns == 0) { print "no patterns"; exit 1 }
    exit bad > 0
}
