// APB and feed access for the own-check benches, included inside a bench module

task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
  @(posedge apb_clk);
  apb_psel <= 1'b1;
  apb_penable <= 1'b0;
  apb_pwrite <= write;
  apb_paddr <= address;
  apb_pwdata <= data;
  @(posedge apb_clk);
  apb_penable <= 1'b1;
  do @(posedge apb_clk); while (apb_pready !== 1'b1);
  read_data = apb_prdata;
  error = apb_pslverr;
  apb_psel <= 1'b0;
  apb_penable <= 1'b0;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
  logic [31:0] unused;
  apb_access(1'b1, address, data, unused, error);
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
  apb_access(1'b0, address, 32'd0, data, error);
endtask

// Poll CORE_STATUS until the core is out of reset and initialized
task automatic wait_core_ready(input int limit, output logic ready);
  logic [31:0] status;
  logic error;
  ready = 1'b0;
  for (int poll = 0; poll < limit && !ready; poll++) begin
    apb_read(12'h004, status, error);
    ready = (status[0] === 1'b1) && (error === 1'b0);
  end
endtask
