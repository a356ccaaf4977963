# applies to: chain.patterns
# expect: req_valid_x is no data input of cmap_part
s/^input req_valid$/input req_valid_x/
