# applies to: chain.patterns
# expect: cannot read 'pattern 1 chain'
0,/^end$/{/^end$/d}
