# applies to: part.chains
# expect: declared 5 flip-flops, lists 4
s/^chain 1 \(.*\) 4$/chain 1 \1 5/
