# applies to: toy_transition.stil
/launch and capture 8 ns apart/{n;s/^    V \(.*\)$/    Loop 2 { V \1 }/;n;d}
