/track_budget_q <= 17'd0;/{
n
s/end else if (write_en) begin/end else if (1'b1) begin/
}
