# expect: BUDGETS FAIL: axi_ matches no port
# a group whose bus prefix is not in the netlist, as after a renamed bus
dict set groups axi_ {axi_*}
