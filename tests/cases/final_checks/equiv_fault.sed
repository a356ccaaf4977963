# applies to: top netlist
# expect: exit 1 from the equivalence checker
# the port buffer of vout_data[0] becomes an inverter, wherever the netlist lists it
/^ sg13g2_buf_[0-9]* output[0-9]* (/{
N
/(vout_data\[0\])/{
s/sg13g2_buf_/sg13g2_inv_/
s/\.X(/.Y(/
}
}
