/step_eps_q <= 32'h00400040;/{
n
s/end else if (write_en) begin/end else if (1'b1) begin/
}
