module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  typedef struct {
    logic        select;
    logic [11:0] address;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } request_t;

  request_t    requests[$];
  logic [31:0] read_data[$];
  logic        responses[$];
  int          transfers;

  // the slave's outputs are taken at the edge by a plain always block, and the
  // bus is driven 1 ns after the edge, so that neither races the slave's flops.
  logic        sampled_ready;
  logic        sampled_resp;
  logic [31:0] sampled_rdata;
  logic        sampled_reset_n;

  always @(posedge hclk) begin
    sampled_ready <= hreadyout;
    sampled_resp <= hresp;
    sampled_rdata <= hrdata;
    sampled_reset_n <= hresetn;
  end

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hburst = '0;
    hprot = '0;
    hmastlock = 1'b0;
    hwdata = '0;
    transfers = 0;
  end

  // hburst, hprot and hmastlock are ignored by the slave, so they are driven at random
  task automatic drive(input request_t request);
    hsel = request.select;
    haddr = request.address;
    htrans = request.trans;
    hwrite = request.write;
    hsize = request.size;
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    hmastlock = 1'($urandom);
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = 12'($urandom);
  endtask

  task automatic clear();
    requests.delete();
  endtask

  task automatic add(input logic select, input logic [11:0] address, input logic [1:0] trans,
                     input logic write, input logic [2:0] size, input logic [31:0] wdata);
    request_t request;
    request.select = select;
    request.address = address;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    requests.push_back(request);
  endtask

  task automatic add_write(input logic [11:0] address, input logic [31:0] wdata);
    add(1'b1, address, NONSEQ, 1'b1, WORD, wdata);
  endtask

  task automatic add_read(input logic [11:0] address);
    add(1'b1, address, NONSEQ, 1'b0, WORD, 32'($urandom));
  endtask

  task automatic add_gap(input int cycles);
    repeat (cycles) add(1'b0, 12'($urandom), IDLE, 1'b0, WORD, 32'($urandom));
  endtask

  task automatic run();
    @(posedge hclk);
    issue();
  endtask

  // issue the queue back to back, from the cycle after the edge just passed: each address
  // phase overlaps the data phase before it. A fabric reset abandons the rest, whose
  // responses then read as X.
  task automatic issue();
    int count;
    int address_index;
    int data_index;
    count = requests.size();
    read_data.delete();
    responses.delete();
    if (count == 0) return;
    #1;
    drive(requests[0]);
    address_index = 0;
    data_index = -1;
    forever begin
      @(posedge hclk);
      #1;
      if (!sampled_reset_n || !hresetn) begin
        drive_idle();
        while (responses.size() < count) begin
          responses.push_back(1'bx);
          read_data.push_back('x);
        end
        break;
      end
      if (sampled_ready) begin
        if (data_index >= 0) begin
          responses.push_back(sampled_resp);
          read_data.push_back(sampled_rdata);
          transfers++;
        end
        data_index = address_index < count ? address_index : -1;
        if (data_index < 0) break;
        hwdata = requests[data_index].write ? requests[data_index].wdata : 32'($urandom);
        address_index++;
        if (address_index < count)
          drive(requests[address_index]);
        else
          drive_idle();
      end
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output logic error);
    clear();
    add_write(address, wdata);
    run();
    error = responses[0];
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    clear();
    add_read(address);
    run();
    rdata = read_data[0];
    error = responses[0];
  endtask

  task automatic transfer(input logic select, input logic [11:0] address, input logic [1:0] trans,
                          input logic write, input logic [2:0] size, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    clear();
    add(select, address, trans, write, size, wdata);
    run();
    rdata = read_data[0];
    error = responses[0];
  endtask

endmodule
