/u_bank\.u_macro\.csb0)/d
