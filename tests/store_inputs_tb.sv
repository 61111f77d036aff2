// ============================================================================
// store_inputs_tb.sv : RTL against netlist at macro inputs and ports
// ============================================================================

`timescale 1ns / 1ps

module store_inputs_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD = 7.0765;
  localparam int  STORES      = 10;
  localparam int  STORE_BITS  = 282;
  localparam int  PINS        = 16;
  localparam int  PORT_BITS   = 67;
  localparam int  PORTS       = 12;
  localparam int  SYMBOL      = 1024;

  // First reset. The two div_align pulses are two cycles apart, so the
  // second is out of phase with the first, and both fall between 8 cycles
  // after rst_n falls and 8 cycles before it rises.
  localparam int FIRST_ALIGN   = 9;
  localparam int SECOND_ALIGN  = 11;
  localparam int FIRST_RELEASE = 28;

  // Mid-run reset, with its out-of-phase pulse 10 to 13 cycles after the fall
  localparam int RESET_CYCLES = 24;
  localparam int ALIGN_DELAY  = 10;

  int seed          = 1;
  int run_cycles    = 7000;
  int min_accesses  = 4;
  int report_limit  = 10;

  // The release passes ec_sync and waits for the second aligned edge, at
  // most 10 cycles, and the ports follow within one clk_qtr cycle.
  int settle_cycles = 16;

  // ==========================================================================
  // Designs
  // ==========================================================================

  logic        clk_core      = 1'b0;
  logic        rst_n         = 1'b0;
  logic        div_align     = 1'b0;
  logic        scan_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic        tone_valid    = 1'b0;
  logic [15:0] tone_data     = '0;
  logic        tone_sos      = 1'b0;
  logic        err_valid     = 1'b0;
  logic [27:0] err_data      = '0;
  logic [15:0] rx_data       = '0;
  logic        rx_sym        = 1'b0;
  logic [15:0] tap_data      = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bready  = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rready  = 1'b0;

  wire [PORT_BITS-1:0] rtl_ports;
  wire [PORT_BITS-1:0] netlist_ports;

  // Port order: tone_ready, cln_data, cln_sym, awready, wready, bvalid,
  // bresp, arready, rvalid, rdata, rresp, scan_out
  dmt_ec u_rtl (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .div_align     (div_align),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (rtl_ports[7:0]),
    .tone_valid    (tone_valid),
    .tone_ready    (rtl_ports[66]),
    .tone_data     (tone_data),
    .tone_sos      (tone_sos),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .rx_data       (rx_data),
    .rx_sym        (rx_sym),
    .tap_data      (tap_data),
    .cln_data      (rtl_ports[65:50]),
    .cln_sym       (rtl_ports[49]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (rtl_ports[48]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (rtl_ports[47]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (rtl_ports[46]),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (rtl_ports[45:44]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (rtl_ports[43]),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (rtl_ports[42]),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (rtl_ports[41:10]),
    .s_axi_rresp   (rtl_ports[9:8])
  );

  dmt_ec_netlist u_netlist (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .div_align     (div_align),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (netlist_ports[7:0]),
    .tone_valid    (tone_valid),
    .tone_ready    (netlist_ports[66]),
    .tone_data     (tone_data),
    .tone_sos      (tone_sos),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .rx_data       (rx_data),
    .rx_sym        (rx_sym),
    .tap_data      (tap_data),
    .cln_data      (netlist_ports[65:50]),
    .cln_sym       (netlist_ports[49]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (netlist_ports[48]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (netlist_ports[47]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (netlist_ports[46]),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (netlist_ports[45:44]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (netlist_ports[43]),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (netlist_ports[42]),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (netlist_ports[41:10]),
    .s_axi_rresp   (netlist_ports[9:8])
  );

  wire rtl_tone_ready = rtl_ports[66];
  wire rtl_awready    = rtl_ports[48];
  wire rtl_wready     = rtl_ports[47];
  wire rtl_bvalid     = rtl_ports[46];
  wire rtl_arready    = rtl_ports[43];
  wire rtl_rvalid     = rtl_ports[42];

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // The space before each pin name ends the escaped instance names of the
  // netlist.
  `define STORE_PINS(ram) {ram .A_CLK, ram .A_MEN, ram .A_WEN, ram .A_REN, \
    ram .A_ADDR, ram .A_DIN, ram .A_BM, ram .A_DLY, ram .A_BIST_CLK, \
    ram .A_BIST_EN, ram .A_BIST_MEN, ram .A_BIST_WEN, ram .A_BIST_REN, \
    ram .A_BIST_ADDR, ram .A_BIST_DIN, ram .A_BIST_BM}

  wire [STORE_BITS-1:0] rtl_pins [STORES];
  wire [STORE_BITS-1:0] netlist_pins [STORES];

  assign rtl_pins[0] = `STORE_PINS(u_rtl.u_coef0.u_ram);
  assign rtl_pins[1] = `STORE_PINS(u_rtl.u_coef1.u_ram);
  assign rtl_pins[2] = `STORE_PINS(u_rtl.u_hist0.u_ram);
  assign rtl_pins[3] = `STORE_PINS(u_rtl.u_hist1.u_ram);
  assign rtl_pins[4] = `STORE_PINS(u_rtl.u_ifft0.u_ram);
  assign rtl_pins[5] = `STORE_PINS(u_rtl.u_ifft1.u_ram);
  assign rtl_pins[6] = `STORE_PINS(u_rtl.u_repl0.u_ram);
  assign rtl_pins[7] = `STORE_PINS(u_rtl.u_repl1.u_ram);
  assign rtl_pins[8] = `STORE_PINS(u_rtl.u_repl2.u_ram);
  assign rtl_pins[9] = `STORE_PINS(u_rtl.u_repl3.u_ram);

  assign netlist_pins[0] = `STORE_PINS(u_netlist.\u_coef0.u_ram );
  assign netlist_pins[1] = `STORE_PINS(u_netlist.\u_coef1.u_ram );
  assign netlist_pins[2] = `STORE_PINS(u_netlist.\u_hist0.u_ram );
  assign netlist_pins[3] = `STORE_PINS(u_netlist.\u_hist1.u_ram );
  assign netlist_pins[4] = `STORE_PINS(u_netlist.\u_ifft0.u_ram );
  assign netlist_pins[5] = `STORE_PINS(u_netlist.\u_ifft1.u_ram );
  assign netlist_pins[6] = `STORE_PINS(u_netlist.\u_repl0.u_ram );
  assign netlist_pins[7] = `STORE_PINS(u_netlist.\u_repl1.u_ram );
  assign netlist_pins[8] = `STORE_PINS(u_netlist.\u_repl2.u_ram );
  assign netlist_pins[9] = `STORE_PINS(u_netlist.\u_repl3.u_ram );

  string store_names [STORES] = '{
    "u_coef0", "u_coef1", "u_hist0", "u_hist1", "u_ifft0",
    "u_ifft1", "u_repl0", "u_repl1", "u_repl2", "u_repl3"};

  string pin_names [PINS] = '{
    "A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_DLY",
    "A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
    "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"};

  int pin_widths [PINS] = '{1, 1, 1, 1, 8, 64, 64, 1, 1, 1, 1, 1, 1, 8, 64, 64};

  string port_names [PORTS] = '{
    "tone_ready", "cln_data", "cln_sym", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
    "s_axi_rdata", "s_axi_rresp", "scan_out"};

  int port_widths [PORTS] = '{1, 16, 1, 1, 1, 1, 2, 1, 1, 32, 2, 8};

  // Bit positions in the packed vectors
  localparam int MEN_BIT    = 280;
  localparam int WEN_BIT    = 279;
  localparam int REN_BIT    = 278;
  localparam int RVALID_BIT = 42;

  function automatic string bit_name(input string name, input int width, input int index);
    if (width == 1) begin
      return name;
    end
    return $sformatf("%s[%0d]", name, index);
  endfunction

  function automatic string pin_name(input int store, input int position);
    int low = STORE_BITS;
    for (int pin = 0; pin < PINS; pin++) begin
      low -= pin_widths[pin];
      if (position >= low) begin
        return {store_names[store], ".u_ram/",
                bit_name(pin_names[pin], pin_widths[pin], position - low)};
      end
    end
    return "?";
  endfunction

  function automatic string port_name(input int position);
    int low = PORT_BITS;
    for (int port = 0; port < PORTS; port++) begin
      low -= port_widths[port];
      if (position >= low) begin
        return bit_name(port_names[port], port_widths[port], position - low);
      end
    end
    return "?";
  endfunction

  // The address, data and mask registers of a store wrapper have no reset.
  // In reset the RTL loads them on the unknown gated clock, where the
  // netlist's cells keep X, so until the store's first access these pins
  // must agree only where the netlist's value is known. They then load
  // whatever the shared buses carry around a request, so an unknown on them
  // is failed only where the macro uses the pin: the address in an access,
  // data and mask in a write.
  localparam logic [STORE_BITS-1:0] LOADED_BITS = {4'd0, {136{1'b1}}, 142'd0};

  function automatic logic [STORE_BITS-1:0] compared_bits(input bit accessed);
    return accessed ? '1 : ~LOADED_BITS;
  endfunction

  function automatic logic [STORE_BITS-1:0] used_bits(input logic [STORE_BITS-1:0] pins);
    logic [STORE_BITS-1:0] mask = ~LOADED_BITS;
    if (pins[MEN_BIT] === 1'b1) begin
      mask[277:270] = '1;
      if (pins[WEN_BIT] === 1'b1) begin
        mask[269:142] = '1;
      end
    end
    return mask;
  endfunction

  // scan_out is left out, because the RTL ties it to 0 and the netlist's
  // chains drive it from their last registers in func mode. s_axi_rdata
  // comes from registers without reset and must be known only with
  // s_axi_rvalid.
  localparam logic [PORT_BITS-1:0] COMPARED_PORTS = {{59{1'b1}}, 8'd0};

  function automatic logic [PORT_BITS-1:0] used_ports(input logic [PORT_BITS-1:0] ports);
    logic [PORT_BITS-1:0] mask = COMPARED_PORTS;
    if (ports[RVALID_BIT] !== 1'b1) begin
      mask[41:10] = '0;
    end
    return mask;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [31:0] random_state;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int numerator, input int denominator);
    return (draw() % denominator) < numerator;
  endfunction

  int edge_index    = 0;
  int align_edge    = 0;
  int mid_fall      = 0;
  int mid_align     = 0;
  int mid_release   = 0;
  int compare_start = 0;
  bit half_edge     = 1'b0;

  // Tone source: whole symbols with tone_sos on tone 0
  int tone_index = 0;
  bit tone_taken = 1'b0;

  // AXI master: one write and one read in flight
  bit          write_busy = 1'b0;
  bit          address_done = 1'b0;
  bit          data_done = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  bit          read_busy = 1'b0;
  bit          read_address_done = 1'b0;
  logic [11:0] read_address;
  int          writes_done = 0;
  int          reads_done = 0;
  int          window_writes = 0;
  int          window_reads = 0;

  function automatic logic [11:0] register_address();
    logic [31:0] pick = draw() % 16;
    if (pick < 8) begin
      return 12'h034;
    end else if (pick < 10) begin
      return 12'h030;
    end else if (pick < 11) begin
      return 12'h004;
    end else if (pick < 13) begin
      return 12'h100 + 12'(4 * (draw() % 16));
    end else if (pick < 14) begin
      return 12'h008 + 12'(4 * (draw() % 9));
    end else if (pick < 15) begin
      return 12'h000;
    end
    return 12'(draw());
  endfunction

  // A write of CTRL.RESTART = 1 is followed by a write of 0, so that the
  // datapath runs for most of the test and whole symbols reach the engine.
  bit restart_set = 1'b0;

  task automatic start_write();
    write_address = restart_set ? 12'h004 : register_address();
    write_data    = draw();
    write_strobe  = chance(7, 8) ? 4'hF : 4'(draw());
    if (write_address == 12'h004) begin
      write_data[1] = !restart_set && chance(1, 8);
      restart_set   = write_data[1] && write_strobe == 4'hF;
    end
    write_busy   = 1'b1;
    address_done = 1'b0;
    data_done    = 1'b0;
  endtask

  // Handshakes at a clk_half edge, judged just before it
  task automatic take_handshakes();
    tone_taken = tone_valid && rtl_tone_ready === 1'b1;
    if (tone_taken) begin
      tone_index = (tone_index + 1) % SYMBOL;
    end
    if (s_axi_awvalid && rtl_awready === 1'b1) begin
      address_done = 1'b1;
    end
    if (s_axi_wvalid && rtl_wready === 1'b1) begin
      data_done = 1'b1;
    end
    if (s_axi_bready && rtl_bvalid === 1'b1 && write_busy) begin
      write_busy = 1'b0;
      writes_done++;
      if (write_address == 12'h034 && write_strobe == 4'hF) begin
        window_writes++;
      end
    end
    if (s_axi_arvalid && rtl_arready === 1'b1) begin
      read_address_done = 1'b1;
    end
    if (s_axi_rready && rtl_rvalid === 1'b1 && read_busy) begin
      read_busy = 1'b0;
      reads_done++;
      if (read_address == 12'h034) begin
        window_reads++;
      end
    end
  endtask

  // Inputs for the next edge, set on the falling edge before it
  task automatic drive(input int next_edge, input bit after_half_edge);
    rst_n = !(next_edge < FIRST_RELEASE
              || (next_edge >= mid_fall && next_edge < mid_release));
    div_align = next_edge == FIRST_ALIGN || next_edge == SECOND_ALIGN
              || next_edge == mid_align;

    // Free inputs
    scan_in   = draw();
    err_valid = chance(1, 4);
    err_data  = draw();
    rx_data   = draw();
    rx_sym    = chance(1, 512);
    tap_data  = draw();

    if (!rst_n) begin
      tone_index    = 0;
      tone_valid    = 1'b0;
      write_busy    = 1'b0;
      read_busy     = 1'b0;
      restart_set   = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_rready  = 1'b0;
    end else if (after_half_edge) begin
      // A tone is held until taken
      if (!tone_valid || tone_taken) begin
        tone_valid = chance(31, 32);
        tone_data  = draw();
        if (chance(1, 4096)) begin
          tone_index = 0;
        end
        tone_sos = tone_index == 0;
      end

      // Write channel
      if (!write_busy && chance(1, 3)) begin
        start_write();
      end
      s_axi_awvalid = write_busy && !address_done && (s_axi_awvalid || chance(3, 4));
      s_axi_wvalid  = write_busy && !data_done && (s_axi_wvalid || chance(3, 4));
      s_axi_bready  = chance(3, 4);

      // Read channel
      if (!read_busy && chance(1, 3)) begin
        read_address      = register_address();
        read_busy         = 1'b1;
        read_address_done = 1'b0;
      end
      s_axi_arvalid = read_busy && !read_address_done && (s_axi_arvalid || chance(3, 4));
      s_axi_rready  = chance(3, 4);
    end

    // Address and data lines carry noise while their valid is low
    if (!tone_valid) begin
      tone_data = draw();
      tone_sos  = chance(1, 2);
    end
    s_axi_awaddr = s_axi_awvalid ? write_address : 12'(draw());
    s_axi_wdata  = s_axi_wvalid ? write_data : draw();
    s_axi_wstrb  = s_axi_wvalid ? write_strobe : 4'(draw());
    s_axi_araddr = s_axi_arvalid ? read_address : 12'(draw());
  endtask

  // Both copies of each store start with the same random contents, so that
  // reads return known data.
  `define MEMORY(ram) ram .i_SRAM_1P_behavioral_bm_bist.memory[address]

  task automatic preload();
    logic [63:0] word;
    for (int address = 0; address < 256; address++) begin
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_coef0.u_ram) = word;
      `MEMORY(u_netlist.\u_coef0.u_ram ) = word;
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_coef1.u_ram) = word;
      `MEMORY(u_netlist.\u_coef1.u_ram ) = word;
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_hist0.u_ram) = word;
      `MEMORY(u_netlist.\u_hist0.u_ram ) = word;
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_hist1.u_ram) = word;
      `MEMORY(u_netlist.\u_hist1.u_ram ) = word;
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_ifft0.u_ram) = word;
      `MEMORY(u_netlist.\u_ifft0.u_ram ) = word;
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_ifft1.u_ram) = word;
      `MEMORY(u_netlist.\u_ifft1.u_ram ) = word;
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_repl0.u_ram) = word;
      `MEMORY(u_netlist.\u_repl0.u_ram ) = word;
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_repl1.u_ram) = word;
      `MEMORY(u_netlist.\u_repl1.u_ram ) = word;
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_repl2.u_ram) = word;
      `MEMORY(u_netlist.\u_repl2.u_ram ) = word;
      word = {draw(), draw()};
      `MEMORY(u_rtl.u_repl3.u_ram) = word;
      `MEMORY(u_netlist.\u_repl3.u_ram ) = word;
    end
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int samples     = 0;
  int differences = 0;
  int unknowns    = 0;
  int reported    = 0;
  string first_failure = "";

  int store_writes   [STORES];
  int store_reads    [STORES];
  bit store_accessed [STORES];

  task automatic report(input string text);
    if (first_failure == "") begin
      first_failure = text;
    end
    if (reported < report_limit) begin
      $display("STORE FAIL: %s", text);
    end
    reported++;
  endtask

  // Failures past the report limit are only counted, because forming
  // their text costs more than the simulation.
  function automatic bit verbose();
    if (reported < report_limit) begin
      return 1'b1;
    end
    reported++;
    return 1'b0;
  endfunction

  function automatic string moment(input string point);
    return $sformatf("cycle %0d %s (%0d cycles after the first release)",
                     edge_index, point, edge_index - FIRST_RELEASE);
  endfunction

  task automatic compare(input string point);
    logic [STORE_BITS-1:0]        exact;
    logic [STORE_BITS-1:0]        rtl_value;
    logic [STORE_BITS-1:0]        netlist_value;
    logic [STORE_BITS-1:0]        used;
    logic [PORT_BITS-1:0]         rtl_outputs;
    logic [PORT_BITS-1:0]         netlist_outputs;
    logic [PORT_BITS-1:0]         used_port;

    // Whole stores first, bit by bit only where a store fails. A reduction
    // XOR is X when any bit is unknown. It stands in for $isunknown, whose
    // negation Icarus gets wrong on these vectors.
    for (int store = 0; store < STORES; store++) begin
      exact         = compared_bits(store_accessed[store]);
      rtl_value     = rtl_pins[store];
      netlist_value = netlist_pins[store];
      used          = used_bits(rtl_value) & exact;
      if ((rtl_value & exact) === (netlist_value & exact)
          && ((rtl_value & ~exact) ==? (netlist_value & ~exact)) === 1'b1
          && (^(rtl_value & used)) !== 1'bx && (^(netlist_value & used)) !== 1'bx) begin
        continue;
      end
      for (int position = STORE_BITS - 1; position >= 0; position--) begin
        if (rtl_value[position] !== netlist_value[position]
            && (exact[position] || (^netlist_value[position]) !== 1'bx)) begin
          differences++;
          if (verbose()) begin
            report($sformatf("%s differs at %s: rtl %b, netlist %b",
                             pin_name(store, position), moment(point),
                             rtl_value[position], netlist_value[position]));
          end
        end else if (used[position] && ((^rtl_value[position]) === 1'bx
                                        || (^netlist_value[position]) === 1'bx)) begin
          unknowns++;
          if (verbose()) begin
            report($sformatf("%s is unknown at %s: rtl %b, netlist %b",
                             pin_name(store, position), moment(point),
                             rtl_value[position], netlist_value[position]));
          end
        end
      end
    end

    rtl_outputs     = rtl_ports & COMPARED_PORTS;
    netlist_outputs = netlist_ports & COMPARED_PORTS;
    used_port       = used_ports(rtl_ports);
    if (rtl_outputs !== netlist_outputs || (^(rtl_outputs & used_port)) === 1'bx) begin
      for (int position = PORT_BITS - 1; position >= 0; position--) begin
        if (rtl_outputs[position] !== netlist_outputs[position]) begin
          differences++;
          if (verbose()) begin
            report($sformatf("%s differs at %s: rtl %b, netlist %b",
                             port_name(position), moment(point),
                             rtl_outputs[position], netlist_outputs[position]));
          end
        end else if (used_port[position] && (^rtl_outputs[position]) === 1'bx) begin
          unknowns++;
          if (verbose()) begin
            report($sformatf("%s is unknown at %s: rtl %b, netlist %b",
                             port_name(position), moment(point),
                             rtl_outputs[position], netlist_outputs[position]));
          end
        end
      end
    end

    samples++;
  endtask

  task automatic count_accesses();
    for (int store = 0; store < STORES; store++) begin
      if (rtl_pins[store][MEN_BIT] === 1'b1) begin
        store_accessed[store] = 1'b1;
        if (rtl_pins[store][WEN_BIT] === 1'b1) begin
          store_writes[store]++;
        end else if (rtl_pins[store][REN_BIT] === 1'b1) begin
          store_reads[store]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int last_edge;
  bit in_mid_reset;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("min_accesses=%d", min_accesses));
    void'($value$plusargs("report=%d", report_limit));

    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
    for (int store = 0; store < STORES; store++) begin
      store_writes[store]   = 0;
      store_reads[store]    = 0;
      store_accessed[store] = 1'b0;
    end
    preload();

    mid_fall = FIRST_RELEASE + run_cycles * 2 / 3;
    mid_align = mid_fall + ALIGN_DELAY;
    while ((mid_align - SECOND_ALIGN) % 4 != 2) begin
      mid_align++;
    end
    mid_release   = mid_fall + RESET_CYCLES;
    compare_start = FIRST_RELEASE + settle_cycles;
    last_edge     = FIRST_RELEASE + run_cycles;

    $display("STORE seed %0d, %0d cycles, first release at cycle %0d, compared from cycle %0d",
             seed, last_edge, FIRST_RELEASE, compare_start);
    $display("STORE mid-run reset: rst_n low from cycle %0d, div_align at %0d, released at %0d",
             mid_fall, mid_align, mid_release);

    drive(1, 1'b0);
    for (edge_index = 1; edge_index <= last_edge; edge_index++) begin
      // Just before the edge, with the macro clocks low
      #(CORE_PERIOD / 2.0 - 0.1);
      half_edge = align_edge > 0 && (edge_index - align_edge) % 2 == 0;
      if (edge_index >= FIRST_RELEASE) begin
        count_accesses();
      end
      if (edge_index >= compare_start) begin
        compare("before the edge");
      end
      if (half_edge) begin
        take_handshakes();
      end

      // After the edge, with A_CLK high where its gate passed the edge
      @(posedge clk_core);
      if (div_align) begin
        align_edge = edge_index;
      end
      #(CORE_PERIOD / 4.0);
      if (edge_index >= compare_start) begin
        compare("after the edge");
        in_mid_reset = edge_index >= mid_fall && edge_index < mid_release + settle_cycles;
        if (!in_mid_reset && u_rtl.half_clock !== half_edge) begin
          report($sformatf("the bench expected clk_half %b at %s", half_edge,
                           moment("after the edge")));
        end
      end

      @(negedge clk_core);
      drive(edge_index + 1, half_edge);
    end

    // ========================================================================
    // Summary
    // ========================================================================

    $display("STORE compared %0d cycles, %0d samples of %0d macro input bits and %0d port bits",
             last_edge - compare_start + 1, samples, STORES * STORE_BITS,
             $countones(COMPARED_PORTS));
    $display("STORE host: %0d writes (%0d to COEF_DATA), %0d reads (%0d of COEF_DATA)",
             writes_done, window_writes, reads_done, window_reads);
    for (int store = 0; store < STORES; store++) begin
      $display("STORE %-8s %6d writes %6d reads", store_names[store],
               store_writes[store], store_reads[store]);
    end

    for (int store = 0; store < 2; store++) begin
      if (store_writes[store] < min_accesses || store_reads[store] < min_accesses) begin
        report($sformatf("%s saw %0d writes and %0d reads, fewer than %0d of each",
                         store_names[store], store_writes[store], store_reads[store],
                         min_accesses));
      end
    end

    if (reported == 0) begin
      $display("STORE PASS: RTL and netlist agree at every macro input and every port but scan_out");
    end else begin
      $display("STORE FAIL: %0d differing and %0d unknown samples, first: %s",
               differences, unknowns, first_failure);
    end
    $finish;
  end

endmodule
