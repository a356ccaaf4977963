# applies to: toy_stuck.stil
# expect: waveform table shift has no character 1 for tck
s/^        "tck" = 0;$/        "tck" = 1;/
