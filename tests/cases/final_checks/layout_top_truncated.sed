# applies to: top-def
# expect: no END DESIGN line
$d
