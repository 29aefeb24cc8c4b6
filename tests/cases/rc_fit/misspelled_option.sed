/-layer met2 /s/-capacitance/-capacitence/
