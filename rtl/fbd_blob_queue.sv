// Eight-entry queue of blob records in front of the blob port.
module fbd_blob_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_ready,
  output logic        blob_valid,
  output logic [63:0] blob_data,
  input  logic        blob_ready
);

  logic [63:0] storage [8];
  logic [7:0]  storage_clk;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        push;
  logic        pop;

  assign record_ready = !count[3];
  assign blob_valid   = count != 4'd0;
  assign push         = record_valid && record_ready;
  assign pop          = blob_valid && blob_ready;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic [63:0] entry_data;

    fbd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (storage_clk[entry])
    );

    always_ff @(posedge storage_clk[entry]) begin
      entry_data <= record_data;
    end

    assign storage[entry] = entry_data;
  end

  assign blob_data = storage[read_pointer];

endmodule
