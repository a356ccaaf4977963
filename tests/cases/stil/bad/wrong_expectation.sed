# applies to: toy_stuck.cycles
# expect: cycles differ from toy_stuck.cycles
s/^capture 000111000110LXLL$/capture 000111000110LXLH/
