# applies to: chain.patterns
# expect: is for cmap_top, the bench is built for cmap_part
s/^design cmap_part$/design cmap_top/
