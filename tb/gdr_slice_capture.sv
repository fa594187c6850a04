// ============================================================================
// gdr_slice_capture.sv : records one slice's broadcast in an engine run
// ============================================================================
module gdr_slice_capture;

  gdr_engine_tb bench ();

  // --------------------------------------------------------------------------
  // Output file
  // --------------------------------------------------------------------------
  string path;
  int    handle;
  int    cycles;
  logic  armed;
  logic  recording;

  initial begin
    path      = "slice_capture.txt";
    cycles    = 0;
    armed     = 1'b0;
    recording = 1'b0;
    void'($value$plusargs("capture=%s", path));
    handle = $fopen(path, "w");
    if (handle == 0) begin
      $display("CAPTURE FAIL: cannot write %s", path);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Slice 0 inputs, one line a cycle
  // --------------------------------------------------------------------------
  // The pair station updates on the rising edge, so the falling edge sees
  // what the slice's port register takes at the next rising edge.
  always @(negedge bench.clk) begin
    if (bench.dut.u_slice0.rst_n === 1'b0) armed = 1'b1;
    if (armed && !recording && bench.dut.u_slice0.rst_n === 1'b1) begin
      recording = 1'b1;
      $fwrite(handle, "slice %0d\n", bench.dut.u_slice0.slice_id);
    end
    if (recording) begin
      $fwrite(handle, "%b %b %06x %064x\n", bench.dut.u_slice0.rst_n, bench.dut.u_slice0.bcast_valid,
              bench.dut.u_slice0.bcast_ctrl, bench.dut.u_slice0.bcast_data);
      cycles++;
    end
  end

  final begin
    if (handle != 0) begin
      $fwrite(handle, "end %0d\n", cycles);
      $fclose(handle);
    end
  end

endmodule
