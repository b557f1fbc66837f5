// included in a bench module that declares ring_clk, ring_sel, ring_in and ring_out

localparam int RING_BITS = 496;
localparam real RING_DRIVE = 50.0;

localparam int RUN = 0;
localparam int CORE_SOFT_RESET = 1;
localparam int BIST_START = 3;
localparam int BIST_DONE = 32;
localparam int BIST_FAIL = 33;
localparam int BIST_BUSY = 34;

// capture edge, 496 shifts and the load edge; returns the status image read on ring_out
task automatic ring_access(input logic [RING_BITS-1:0] value, output logic [RING_BITS-1:0] image);
  @(posedge ring_clk);
  #(RING_DRIVE);
  ring_sel = 1;
  ring_in = value[0];
  @(posedge ring_clk);
  for (int index = 0; index < RING_BITS; index++) begin
    #(RING_DRIVE);
    image[index] = ring_out;
    ring_in = value[index];
    @(posedge ring_clk);
  end
  #(RING_DRIVE);
  ring_sel = 0;
  ring_in = 0;
  @(posedge ring_clk);
endtask
