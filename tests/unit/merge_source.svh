// ============================================================================
// merge_source.svh
// Merge stream source of the dedup and CSR unit benches
// ============================================================================

// Included in the bench module, whose merge_* signals it drives on clk.
// Valid drops at random to give valid_percent of the cycles, and waits
// counts the cycles in which a beat waited for ready.
task automatic send_merge_stream(const ref record_t stream [$], input int beats, input int valid_percent,
                                 output int waits);
  bit accepted;
  waits = 0;
  for (int beat = 0; beat < beats; beat++) begin
    while ($urandom_range(99) >= valid_percent) begin
      merge_valid = 1'b0;
      @(negedge clk);
    end
    merge_valid = 1'b1;
    merge_last  = beat == beats - 1;
    for (int lane = 0; lane < LANES; lane++) begin
      merge_records[lane] = stream[LANES * beat + lane];
    end
    do begin
      accepted = merge_ready;
      waits += accepted ? 0 : 1;
      @(negedge clk);
    end while (!accepted);
  end
  merge_valid = 1'b0;
  merge_last  = 1'b0;
endtask
