only in the final netlist: u_reg_bank.fault_irq_en
unmatched registers u_reg_bank.irq_level
unmatched registers u_reg_bank.read_data[6]
