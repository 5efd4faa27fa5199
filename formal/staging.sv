bind formal_queue_miter formal_staging_rule #(.WIDTH(WIDTH)) u_staging_rule (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_first   (gold.gen_staging[2].write_first),
  .write_second  (gold.gen_staging[2].write_second),
  .staging_head  (gold.staging_head),
  .staging_count (gold.staging_count),
  .gold_word     (gold.staging_word),
  .gate_word     (gate.staging_word)
);
