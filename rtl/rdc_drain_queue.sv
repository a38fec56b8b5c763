// Drain output queue with the registered valid/ready port stage.
module rdc_drain_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  output logic             pop,

  input  logic             monitor_on,
  input  logic             show,
  input  logic [WIDTH-1:0] show_word,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_word
);

  localparam int PTR = $clog2(DEPTH);

  // The queue keeps every word until the port takes it. The output register
  // holds a copy of the head, so a monitor mode can borrow the port and hand
  // it back without losing the word it displaced.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR-1:0]   head;
  logic [PTR-1:0]   tail;
  logic [PTR:0]     count;
  logic             showing_head;              // out_word is a copy of entry[head]

  logic [PTR:0]     count_next;
  logic [PTR-1:0]   head_next;
  logic [WIDTH-1:0] head_word;

  assign pop = out_valid & showing_head & out_ready;

  // QUEUE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_word;
    end
  end

  assign count_next = count + (PTR+1)'(push) - (PTR+1)'(pop);
  assign head_next = head + PTR'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head_next;
      if (push) begin
        tail <= tail + 1'b1;
      end
      count <= count_next;
    end
  end

  // A word that arrives at an empty queue goes straight to the port.
  assign head_word = (count == (PTR+1)'(pop)) ? push_word : entry[head_next];

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      showing_head <= 1'b0;
    end else if (monitor_on) begin
      out_valid <= show;
      showing_head <= 1'b0;
    end else begin
      out_valid <= count_next != '0;
      showing_head <= count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (monitor_on) begin
      if (show) begin
        out_word <= show_word;
      end
    end else begin
      out_word <= head_word;
    end
  end

endmodule
