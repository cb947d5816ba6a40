// History file

module nle_history
  import nle_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        run,
  input  logic                                        wr_en,
  input  logic [SLOT_W-1:0]                           wr_addr,
  input  logic [DEC_W-1:0]                            wr_data,
  input  logic [PORTS_PER_LANE*LANES-1:0][SLOT_W-1:0] rd_addr,
  output logic [PORTS_PER_LANE*LANES-1:0][DEC_W-1:0]  rd_data
);

  localparam int GROUP_W = SLOT_W / 2;
  localparam int GROUP_SIZE = 2 ** GROUP_W;
  localparam int GROUPS = HIST_DEPTH / GROUP_SIZE;

  logic [HIST_DEPTH-1:0][DEC_W-1:0] entry;

  // Store each decision behind its own clock gate
  for (genvar slot = 0; slot < HIST_DEPTH; slot++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [DEC_W-1:0] decision;

    assign entry_write = wr_en && (wr_addr == SLOT_W'(slot));

    nle_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      decision <= wr_data;
    end

    assign entry[slot] = decision;
  end

  // Read ports, grouped by lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic read_clk;

    nle_clock_gate u_gate (
      .clk         (clk),
      .enable      (run | rst),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    for (genvar port = 0; port < PORTS_PER_LANE; port++) begin : g_port
      localparam int INDEX = lane * PORTS_PER_LANE + port;

      logic [GROUP_SIZE-1:0]             entry_select;
      logic [GROUPS-1:0]                 group_select;
      logic [GROUPS-1:0][DEC_W-1:0]      group_data;
      logic [DEC_W-1:0]                  selected;
      logic [DEC_W-1:0]                  data;

      // Decode the slot into two one-hot selects
      always_comb begin
        for (int i = 0; i < GROUP_SIZE; i++) begin
          entry_select[i] = rd_addr[INDEX][GROUP_W-1:0] == GROUP_W'(i);
        end
        for (int g = 0; g < GROUPS; g++) begin
          group_select[g] = rd_addr[INDEX][SLOT_W-1:GROUP_W] == (SLOT_W - GROUP_W)'(g);
        end
      end

      // Select within each group, then across groups
      always_comb begin
        selected = '0;
        for (int g = 0; g < GROUPS; g++) begin
          group_data[g] = '0;
          for (int i = 0; i < GROUP_SIZE; i++) begin
            group_data[g] = group_data[g] | (entry[g * GROUP_SIZE + i] & {DEC_W{entry_select[i]}});
          end
          selected = selected | (group_data[g] & {DEC_W{group_select[g]}});
        end
      end

      always_ff @(posedge read_clk) begin
        data <= selected;
      end

      assign rd_data[INDEX] = data;
    end
  end

endmodule
