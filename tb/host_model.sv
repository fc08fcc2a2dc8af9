// QSPI host model

`timescale 1ps/1ps

module host_model #(
  parameter int HALF_PERIOD_PS = 20_000
) (
  output logic       qspi_sclk,
  output logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io
);

  import tb_pkg::*;

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

  logic [3:0] io_out = 4'd0;
  bit         io_drive = 1'b0;
  bit         busy = 1'b0;

  // pin timing, changed by the tests
  int         half_period_ps = HALF_PERIOD_PS;
  int         first_edge_ps = HALF_PERIOD_PS;
  int         cs_high_ps = 4 * HALF_PERIOD_PS;
  int         transfers = 0;

  // A test can stop SCLK low before rising edge held_edge of the next transfer (1 is the first),
  // and the edge comes when the test sets held_edge back to 0.
  int         held_edge = 0;
  bit         holding = 1'b0;
  int         edges = 0;

  assign qspi_io = io_drive ? io_out : 4'bz;

  initial begin
    qspi_sclk = 1'b0;
    qspi_cs_n = 1'b1;
  end

  // Transfers run in one process and callers wait for their turn. This keeps the pin sequence
  // out of every caller, which Verilator would otherwise inline at each call site.
  typedef struct {
    bit          write;
    logic [7:0]  command;
    logic [15:0] address;
    int          count;
    int          cut_nibbles;
    logic [31:0] words [$];
  } request_t;

  request_t    requests [$];
  logic [31:0] answer [$];
  int          issued = 0;
  int          completed = 0;

  // The first rising edge of a transfer comes first_edge_ps after CS# falls, and every other
  // edge half a period after the one before.
  int nibbles_left;

  task automatic hold_edge();
    edges++;
    if (held_edge == 0 || edges != held_edge) return;
    holding = 1'b1;
    wait (held_edge == 0);
    holding = 1'b0;
  endtask

  task automatic clock_out(input logic [3:0] nibble, input bit first = 1'b0);
    if (nibbles_left == 0) return;
    nibbles_left--;
    io_out = nibble;
    io_drive = 1'b1;
    #(first ? first_edge_ps : half_period_ps);
    hold_edge();
    qspi_sclk = 1'b1;
    #(half_period_ps);
    qspi_sclk = 1'b0;
  endtask

  task automatic clock_in(output logic [3:0] nibble);
    nibble = 4'd0;
    if (nibbles_left == 0) return;
    nibbles_left--;
    io_drive = 1'b0;
    #(half_period_ps);
    hold_edge();
    qspi_sclk = 1'b1;
    nibble = qspi_io;
    #(half_period_ps);
    qspi_sclk = 1'b0;
  endtask

  always begin
    request_t   request;
    logic [3:0] nibble;

    wait (requests.size() != 0);
    request = requests[0];
    nibbles_left = (request.cut_nibbles >= 0) ? request.cut_nibbles : 1 << 30;

    // command and address
    qspi_cs_n = 1'b0;
    transfers++;
    edges = 0;
    clock_out(request.command[7:4], 1'b1);
    clock_out(request.command[3:0]);
    for (int i = 3; i >= 0; i--) clock_out(request.address[4 * i +: 4]);

    // data words, after four turnaround clocks for a read
    answer.delete();
    if (request.write) begin
      foreach (request.words[n])
        for (int i = 7; i >= 0; i--) clock_out(request.words[n][4 * i +: 4]);
    end else begin
      for (int i = 0; i < 4; i++) clock_in(nibble);
      for (int n = 0; n < request.count; n++) begin
        logic [31:0] value;
        for (int i = 7; i >= 0; i--) begin
          clock_in(nibble);
          value[4 * i +: 4] = nibble;
        end
        answer.push_back(value);
      end
    end

    // release
    io_drive = 1'b0;
    #(half_period_ps);
    qspi_cs_n = 1'b1;
    #(cs_high_ps);
    void'(requests.pop_front());
    completed++;
  end

  task automatic transfer(input request_t request, output logic [31:0] words [$]);
    int ticket;
    wait (!busy);
    busy = 1'b1;
    issued++;
    ticket = issued;
    requests.push_back(request);
    wait (completed == ticket);
    words = answer;
    busy = 1'b0;
  endtask

  task automatic write_words(input logic [15:0] address, input logic [31:0] words [$]);
    request_t    request;
    logic [31:0] unused [$];
    request.write = 1'b1;
    request.command = CMD_WRITE;
    request.cut_nibbles = -1;
    request.address = address;
    request.count = words.size();
    request.words = words;
    transfer(request, unused);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    write_words(address, words);
  endtask

  task automatic read_words(input logic [15:0] address, input int count, output logic [31:0] words [$]);
    request_t request;
    request.write = 1'b0;
    request.command = CMD_READ;
    request.cut_nibbles = -1;
    request.address = address;
    request.count = count;
    transfer(request, words);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    read_words(address, 1, words);
    value = words[0];
  endtask

  // A write that stops after the given number of clocks, the command and address included.
  task automatic write_cut(input logic [15:0] address, input logic [31:0] value, input int nibbles);
    request_t    request;
    logic [31:0] unused [$];
    request.write = 1'b1;
    request.command = CMD_WRITE;
    request.cut_nibbles = nibbles;
    request.address = address;
    request.count = 1;
    request.words.push_back(value);
    transfer(request, unused);
  endtask

  // A transfer with any command byte, sent as a write of the given words
  task automatic send_command(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] words [$]);
    request_t    request;
    logic [31:0] unused [$];
    request.write = 1'b1;
    request.command = command;
    request.cut_nibbles = -1;
    request.address = address;
    request.count = words.size();
    request.words = words;
    transfer(request, unused);
  endtask

  // A read with any command byte, to see whether the port drives IO
  task automatic read_with_command(input logic [7:0] command, input logic [15:0] address, input int count,
                                   output logic [31:0] words [$]);
    request_t request;
    request.write = 1'b0;
    request.command = command;
    request.cut_nibbles = -1;
    request.address = address;
    request.count = count;
    transfer(request, words);
  endtask

  // store one profile and tell the checker
  task automatic set_profile(input int index, input int cir, input int pir, input int cbs,
                             input int pbs, input int mode);
    logic [31:0] words [$];
    words = '{32'(index), 32'(cir), 32'(pir), {6'd0, 2'(mode), 1'b0, 23'(cbs)}, {9'd0, 23'(pbs)}, 32'd1};
    write_words(16'h0010, words);
    tbc_set_profile(index, cir, pir, cbs, pbs, mode);
    $display("[%0t ns] host: profile %0d cir %08h pir %08h cbs %0d pbs %0d mode %0d", $realtime / 1000.0,
             index, cir, pir, cbs, pbs, mode);
  endtask

endmodule
