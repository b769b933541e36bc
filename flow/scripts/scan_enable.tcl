# Scan enable tree

# Free scan_en while repair_design runs. The constraints hold it at 0, and
# repair skips a constant net, which would leave the net that reaches every
# scan flop unbuffered.
unset_case_analysis [get_ports scan_en]
