# applies to: chain.cycles
# expect: table shift of 20000 ps is not one of the waveform tables
s/^wft shift 40000$/wft shift 20000/
