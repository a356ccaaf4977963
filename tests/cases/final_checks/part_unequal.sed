# applies to: part.chains
# expect: more than one apart
/^chain 0 /,/^end/{s/^chain 0 \(.*\) 4$/chain 0 \1 5/;/^flop g_lane\[0\]\.a_weight\[3\]/p}
