  // mutant 32 holds bit 14 of abs(Q) at 0, and abs(Q) is read only on a capture
  always_comb begin
    if (capture) assert (!q_magnitude[14]);
  end

  // a capture of a negative Q is reached
  always_comb begin
    cover (capture && q_value[15]);
  end
