// Unit testbench for the FMA pipe: replays reference vectors with random bubbles
module oleron_fma_tb;
  import oleron_pkg::*;

  localparam int MAX_VECTORS = 1 << 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_active = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic [31:0] in_c = '0;
  logic        in_neg_product = 1'b0;
  logic        in_neg_addend = 1'b0;
  logic        out_valid;
  logic [31:0] out_result;
  logic [3:0]  out_flags;

  oleron_fma dut (.*);

  always #1 clk = ~clk;

  logic [159:0] vectors [MAX_VECTORS];
  int           issue_edge [MAX_VECTORS];
  int           vector_count;
  int           issued = 0;
  int           checked = 0;
  int           errors = 0;
  int           edge_count = 0;
  string        path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fma/vectors.hex";
    end
    if (!$value$plusargs("count=%d", vector_count)) begin
      $fatal(1, "no +count");
    end
    $readmemh(path, vectors, 0, vector_count - 1);
  end

  // Drive like the lane's pipe input register, with bubbles and a held reset at first
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    rst_n <= edge_count >= 4;
    in_valid <= 1'b0;
    in_a <= $urandom;
    in_b <= $urandom;
    in_c <= $urandom;
    in_active <= 1'b1;
    if (edge_count < 4) begin
      in_valid <= 1'b1;
    end else if (issued < vector_count && $urandom_range(7) != 0) begin
      in_a <= vectors[issued][159:128];
      in_b <= vectors[issued][127:96];
      in_c <= vectors[issued][95:64];
      in_neg_product <= vectors[issued][6];
      in_neg_addend <= vectors[issued][5];
      in_active <= vectors[issued][4];
      in_valid <= 1'b1;
      issue_edge[issued] <= edge_count;
      issued <= issued + 1;
    end
  end

  // Check like the result buffer, FMA_LATENCY edges after the input register
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (checked >= issued) begin
        $display("ERROR output with nothing issued at edge %0d", edge_count);
        errors <= errors + 1;
      end else begin
        if (edge_count != issue_edge[checked] + FMA_LATENCY) begin
          $display("ERROR vector %0d issued at edge %0d came out at edge %0d", checked, issue_edge[checked], edge_count);
          errors <= errors + 1;
        end
        if (out_result != vectors[checked][63:32] || out_flags != vectors[checked][3:0]) begin
          if (errors < 20) begin
            $display("ERROR vector %0d a=%08h b=%08h c=%08h neg=%0d%0d active=%0d: got %08h/%h, expected %08h/%h",
                     checked, vectors[checked][159:128], vectors[checked][127:96], vectors[checked][95:64],
                     vectors[checked][6], vectors[checked][5], vectors[checked][4],
                     out_result, out_flags, vectors[checked][63:32], vectors[checked][3:0]);
          end
          errors <= errors + 1;
        end
      end
      checked <= checked + 1;
    end
    if (checked < issued && edge_count > issue_edge[checked] + FMA_LATENCY) begin
      $display("ERROR vector %0d never came out", checked);
      $fatal(1, "FAIL");
    end
    if (checked == vector_count && vector_count > 0) begin
      $display("%0d vectors checked, %0d errors", checked, errors);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
    if (edge_count > 4 * vector_count + 100) begin
      $fatal(1, "watchdog");
    end
  end

endmodule
