/^    pin("core_rst_n") {$/,/^    }$/{
  /max_transition/a\
      timing() {\
        related_pin : "core_clk";\
        timing_type : recovery_rising;\
        rise_constraint(scalar) {\
          values("2.5");\
        }\
      }
}
