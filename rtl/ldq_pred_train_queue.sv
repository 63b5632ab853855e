module ldq_pred_train_queue #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             full,
  output logic             empty
);

  localparam int DEPTH = 4;

  logic [1:0]                  head;
  logic [1:0]                  tail;
  logic [2:0]                  count;
  logic [DEPTH-1:0][WIDTH-1:0] slot_data;
  logic [DEPTH-1:0]            slot_clk;

  assign full = count == 3'(DEPTH);
  assign empty = count == '0;
  assign head_data = slot_data[head];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_slot
    ldq_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[e])
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge slot_clk[e]) begin
      data_q <= push_data;
    end

    assign slot_data[e] = data_q;
  end

endmodule
