`timescale 1ns / 1ps

module tb_flash_upgrade;

  import digitizer_pkg::*;
  import bus_pkg::*;

  localparam int PAGE = 256;
  localparam int SECTOR = 1 << 16;
  localparam int FIELD_SIZE = 1 << 22;
  localparam int FIELD_PAGES = FIELD_SIZE / PAGE;
  localparam int FIELD_SECTORS = FIELD_SIZE / SECTOR;

  // the flash window is in clk_bus alone, so the other domains stay stopped and in reset,
  // because running their clocks made the upgrade simulate over four times slower
  logic clk_bus = 0;
  logic clk_stopped = 0;
  logic arst = 1;
  logic rst_bus;

  always #12.5 clk_bus = ~clk_bus;

  reset_sync u_bus_reset (.clk(clk_bus), .arst(arst), .rst(rst_bus));

  // controller side of the bus
  logic        bus_cs_n = 1;
  logic        bus_ale = 0;
  logic        bus_rnw = 1;
  logic [15:0] controller_ad = '0;
  logic        controller_drive = 0;
  logic [15:0] bus_ad_out;
  logic        bus_ad_oe;
  logic        bus_wait_n;
  logic        bus_irq_n;
  wire  [15:0] bus_ad = controller_drive ? controller_ad : bus_ad_oe ? bus_ad_out : 16'hzzzz;

  // flash
  logic flash_cs_n;
  logic flash_sclk;
  logic flash_mosi;
  logic flash_miso;

  image_flash_model u_flash (
    .cs_n (flash_cs_n),
    .sclk (flash_sclk),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // rising clock edges, to show that a refused command sends nothing
  int flash_edges = 0;
  always @(posedge flash_sclk)
    flash_edges++;

  // every other port idle
  bus_unit #(.IMAGE(1'b0), .RELEASE(1)) u_dut (
    .clk_bus              (clk_bus),
    .rst_bus              (rst_bus),
    .clk_sys              (clk_stopped),
    .rst_sys              (1'b1),
    .clk_sdram            (clk_stopped),
    .rst_sdram            (1'b1),
    .clk_aux              (clk_stopped),
    .rst_aux              (1'b1),
    .bus_cs_n             (bus_cs_n),
    .bus_ale              (bus_ale),
    .bus_rnw              (bus_rnw),
    .bus_ad_in            (bus_ad),
    .bus_ad_out           (bus_ad_out),
    .bus_ad_oe            (bus_ad_oe),
    .bus_wait_n           (bus_wait_n),
    .bus_irq_n            (bus_irq_n),
    .flash_cs_n           (flash_cs_n),
    .flash_sclk           (flash_sclk),
    .flash_mosi           (flash_mosi),
    .flash_miso           (flash_miso),
    .event_ren            (),
    .event_rdata          (16'h0000),
    .event_empty          (1'b1),
    .event_link_up        (1'b1),
    .event_status_owed    (1'b0),
    .event_status_taken   (),
    .reset_sys_request    (),
    .reset_sdram_request  (),
    .event_request        (),
    .event_request_number (),
    .sys_config           (),
    .shape_config         (),
    .muon_config          (),
    .cfg_valid            (),
    .cfg_ready            (),
    .cfg_loaded           (),
    .cfg_copies           (),
    .trig_out_enable      (),
    .train                (),
    .soft_trigger         (),
    .clear_counters       (),
    .hist_swap            (),
    .second_arm           (),
    .second_set           (),
    .aux_config           (),
    .aux_cfg_valid        (),
    .aux_cfg_loaded       (),
    .pll0_lock            (1'b1),
    .chip_trained         (3'b111),
    .chip_dead            (3'b000),
    .aux_dead             (1'b0),
    .aux_alive            (1'b1),
    .sdram_ready          (1'b1),
    .readout_busy         (1'b0),
    .lost_trigger         (1'b0),
    .pps_accepted         (1'b0),
    .pps_fault            (1'b0),
    .event_written        (1'b0),
    .readout_done         (1'b0),
    .sys_read_strobe      (),
    .sys_read_address     (),
    .sys_read_data        (16'h0000),
    .sdram_read_strobe    (),
    .sdram_read_address   (),
    .sdram_read_data      (16'h0000),
    .aux_read_strobe      (),
    .aux_read_address     (),
    .aux_read_data        (16'h0000),
    .muon_read_strobe     (),
    .muon_read_address    (),
    .muon_read_data       (16'h0000),
    .coefficient_valid    (),
    .coefficient_entry    (),
    .coefficient_last     (),
    .load_done            (1'b0)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic string now();
    return $sformatf("%.3f ms", $realtime / 1ms);
  endfunction

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s: %s", now(), what);
    end
  endfunction

  // first few faults of a loop, counted into one check
  int faults = 0;
  function automatic void fault(input string what);
    faults++;
    if (faults <= 10)
      $display("  %s: %s", now(), what);
  endfunction

  // controller bus cycles, which the flash bridge never makes wait
  int wait_cycles = 0;
  bit contention_seen = 0;
  always @(negedge clk_bus)
    if (controller_drive && bus_ad_oe && !contention_seen) begin
      contention_seen = 1;
      check(0, "controller and fpga drive bus_ad in the same cycle");
    end

  task automatic bus_write(input logic [15:0] address, input logic [15:0] words[$]);
    @(negedge clk_bus);
    bus_cs_n = 0;
    bus_ale = 1;
    bus_rnw = 0;
    controller_ad = address;
    controller_drive = 1;
    foreach (words[index]) begin
      @(negedge clk_bus);
      bus_ale = 0;
      controller_ad = words[index];
      while (!bus_wait_n) begin
        wait_cycles++;
        @(negedge clk_bus);
      end
    end
    @(negedge clk_bus);
    bus_cs_n = 1;
    controller_drive = 0;
  endtask

  task automatic write1(input logic [15:0] address, input logic [15:0] value);
    bus_write(address, '{value});
  endtask

  task automatic bus_read(input logic [15:0] address, input int count, output logic [15:0] words[$]);
    int waits;
    waits = 0;
    @(negedge clk_bus);
    bus_cs_n = 0;
    bus_ale = 1;
    bus_rnw = 1;
    controller_ad = address;
    controller_drive = 1;
    @(negedge clk_bus);
    bus_ale = 0;
    controller_drive = 0;
    words = {};
    while (words.size() < count && waits < 64) begin
      @(negedge clk_bus);
      if (bus_wait_n && bus_ad_oe)
        words.push_back(bus_ad);
      else begin
        waits++;
        wait_cycles++;
      end
    end
    if (words.size() != count)
      fault($sformatf("read %h returned %0d of %0d words", address, words.size(), count));
    @(negedge clk_bus);
    bus_cs_n = 1;
    @(negedge clk_bus);
  endtask

  task automatic read1(input logic [15:0] address, output logic [15:0] value);
    logic [15:0] words[$];
    bus_read(address, 1, words);
    value = words.size() > 0 ? words[0] : 16'hxxxx;
  endtask

  // flash commands as the controller issues them
  localparam int POLL_LIMIT = 1_000_000;
  localparam realtime POLL_INTERVAL = 2us;

  int status_polls = 0;

  task automatic flash_start(input logic [2:0] code, input int address, input int length);
    bus_write(REG_FLASH_ADDRESS_LO, '{address[15:0], 16'(address[23:16]), 16'(length)});
    write1(REG_FLASH_COMMAND, 16'(code));
  endtask

  task automatic flash_wait(output logic [15:0] status);
    int polls;
    polls = 1;
    read1(REG_FLASH_STATUS, status);
    while (status[0] !== 1'b0 && polls < POLL_LIMIT) begin
      #(POLL_INTERVAL);
      read1(REG_FLASH_STATUS, status);
      polls++;
    end
    status_polls += polls;
  endtask

  task automatic flash_command(input logic [2:0] code, input int address, input int length,
                               output logic [15:0] status);
    flash_start(code, address, length);
    flash_wait(status);
  endtask

  function automatic bit clean(input logic [15:0] status, input bit written);
    return status[3:0] == 4'b0000 && (!written || status[15:8] == 8'h00);
  endfunction

  // new field image
  byte unsigned image [FIELD_SIZE];
  int image_end = 0;
  int image_pages = 0;

  function automatic bit page_blank(input int page);
    for (int index = page * PAGE; index < (page + 1) * PAGE; index++)
      if (image[index] != 8'hFF)
        return 0;
    return 1;
  endfunction

  function automatic int load_image(input string path);
    int fd;
    int count;
    foreach (image[index])
      image[index] = 8'hFF;
    fd = $fopen(path, "rb");
    if (fd == 0)
      return -1;
    count = $fread(image, fd);
    $fclose(fd);
    return count;
  endfunction

  // buffer words of page bytes
  task automatic buffer_fill(input int base);
    logic [15:0] words[$];
    for (int index = 0; index < PAGE / 2; index++)
      words.push_back({image[base + 2 * index + 1], image[base + 2 * index]});
    bus_write(REG_FLASH_BUFFER, words);
  endtask

  task automatic buffer_fill_value(input logic [7:0] value);
    logic [15:0] words[$];
    for (int index = 0; index < PAGE / 2; index++)
      words.push_back({value, value});
    bus_write(REG_FLASH_BUFFER, words);
  endtask

  // upgrade steps
  task automatic read_identification();
    logic [15:0] status;
    logic [15:0] words[$];
    flash_command(FLASH_READ_ID, 0, 3, status);
    bus_read(REG_FLASH_BUFFER, 2, words);
    check(clean(status, 0) && words.size() == 2 && words[0] == 16'h40EF && words[1][7:0] == 8'h18,
          $sformatf("READ_ID gives the assumed 128 Mbit part, bytes %02h %02h %02h",
                    words[0][7:0], words[0][15:8], words[1][7:0]));
  endtask

  task automatic erase_field();
    logic [15:0] status;
    int first_erases;
    faults = 0;
    first_erases = u_flash.erases;
    for (int sector = 0; sector < FIELD_SECTORS; sector++) begin
      flash_command(FLASH_ERASE, sector * SECTOR, 0, status);
      if (!clean(status, 1))
        fault($sformatf("erase of 0x%06h ends with FLASH_STATUS %h", sector * SECTOR, status));
    end
    check(faults == 0 && u_flash.erases - first_erases == FIELD_SECTORS,
          $sformatf("SECTOR_ERASE of all %0d field sectors, each with a clean status (%0d faults)", FIELD_SECTORS, faults));
  endtask

  task automatic refused_attempt(input logic [2:0] code, input int address, input string what);
    logic [15:0] status;
    logic [15:0] last_status;
    logic [15:0] command;
    int transactions;
    int sclk_edges;
    transactions = u_flash.transactions;
    sclk_edges = flash_edges;
    flash_start(code, address, PAGE);
    read1(REG_FLASH_STATUS, status);
    read1(REG_FLASH_COMMAND, command);
    flash_wait(last_status);
    check(status[1:0] == 2'b10 && command == 16'(code) && u_flash.transactions == transactions
          && flash_edges == sclk_edges,
          $sformatf("%s at 0x%06h REFUSED with no SPI traffic (FLASH_STATUS %h, FLASH_COMMAND %0d, %0d transactions)",
                    what, address, status, command, u_flash.transactions - transactions));
  endtask

  task automatic protected_attempts();
    buffer_fill_value(8'h00);
    refused_attempt(FLASH_ERASE, 'h400000, "SECTOR_ERASE in the fallback region");
    refused_attempt(FLASH_PROGRAM, 'h7FFF00, "PAGE_PROGRAM in the fallback region");
    refused_attempt(FLASH_ERASE, 'hFF0000, "SECTOR_ERASE of the jump table sector");
    refused_attempt(FLASH_PROGRAM, 'hFFFF00, "PAGE_PROGRAM of the jump table page");
  endtask

  task automatic program_page(input int page);
    logic [15:0] status;
    buffer_fill(page * PAGE);
    flash_command(FLASH_PROGRAM, page * PAGE, PAGE, status);
    if (!clean(status, 1))
      fault($sformatf("program of 0x%06h ends with FLASH_STATUS %h", page * PAGE, status));
  endtask

  task automatic verify_page(input int page, inout int mismatches);
    logic [15:0] status;
    logic [15:0] words[$];
    flash_command(FLASH_READ, page * PAGE, PAGE, status);
    if (!clean(status, 0))
      fault($sformatf("read of 0x%06h ends with FLASH_STATUS %h", page * PAGE, status));
    bus_read(REG_FLASH_BUFFER, PAGE / 2, words);
    foreach (words[index]) begin
      int base;
      base = page * PAGE + 2 * index;
      if (words[index] != {image[base + 1], image[base]}) begin
        mismatches++;
        fault($sformatf("read back 0x%06h: %h, image %h", base, words[index], {image[base + 1], image[base]}));
      end
    end
  endtask

  int image_programs = 0;

  task automatic program_field();
    int first_page;
    int programs;
    int skipped;
    int mismatches;
    int step_faults;

    // the first page that is not blank carries the bitstream preamble and is written last
    first_page = 0;
    while (first_page < image_pages && page_blank(first_page))
      first_page++;

    faults = 0;
    programs = 0;
    skipped = 0;
    for (int page = first_page + 1; page < image_pages; page++)
      if (page_blank(page))
        skipped++;
      else begin
        program_page(page);
        programs++;
      end
    image_programs = programs + 1;
    step_faults = faults;
    check(faults == 0, $sformatf("PAGE_PROGRAM of %0d pages after 0x%06h, %0d blank pages left erased, each with a clean status",
                                 programs, (first_page + 1) * PAGE, skipped));
    $display("program: %0d pages programmed by %s", programs, now());

    faults = 0;
    mismatches = 0;
    for (int page = 0; page < image_pages; page++)
      if (page != first_page)
        verify_page(page, mismatches);
    step_faults += faults;
    check(faults == 0 && mismatches == 0,
          $sformatf("READ of the %0d other image pages equals the image (%0d words differ)", image_pages - 1, mismatches));
    $display("verify: read back by %s", now());

    if (step_faults == 0) begin
      faults = 0;
      mismatches = 0;
      program_page(first_page);
      verify_page(first_page, mismatches);
      check(faults == 0 && mismatches == 0,
            $sformatf("preamble page 0x%06h programmed last and read back equal", first_page * PAGE));
    end else
      check(0, "preamble page left unwritten, because the other pages did not program and read back clean");
  endtask

  // every erase and program the flash saw, each page of the image programmed once
  bit programmed [FIELD_PAGES];

  task automatic final_checks();
    int outside;
    int twice;
    int pages;
    outside = 0;
    twice = 0;
    pages = 0;
    foreach (u_flash.erase_address[index])
      if (u_flash.erase_address[index] >= FIELD_SIZE)
        outside++;
    foreach (u_flash.program_address[index]) begin
      int page;
      page = u_flash.program_address[index] / PAGE;
      if (page >= FIELD_PAGES)
        outside++;
      else begin
        if (programmed[page])
          twice++;
        programmed[page] = 1;
      end
    end
    foreach (programmed[page])
      if (programmed[page])
        pages++;
    check(outside == 0 && twice == 0 && pages == image_programs,
          $sformatf("flash saw %0d erases and %0d programs, none outside the field region (%0d outside), %0d of %0d image pages, none twice (%0d)",
                    u_flash.erases, u_flash.programs, outside, pages, image_programs, twice));
    check(u_flash.violations == 0, $sformatf("SPI timing and command checks of the flash model (%0d violations)", u_flash.violations));
    check(wait_cycles == 0 && !contention_seen,
          $sformatf("every flash bridge access without wait and without contention (%0d wait cycles)", wait_cycles));
  endtask

  string   old_path;
  string   image_path;
  string   dump_path;
  real     program_us;
  real     erase_us;
  int      count;

  initial begin
    if (!$value$plusargs("old=%s", old_path) || !$value$plusargs("image=%s", image_path)
        || !$value$plusargs("dump=%s", dump_path)) begin
      $display("FAIL usage: +old=FLASH +image=FIELD_REGION +dump=RESULT");
      $display("0 passed, 1 failed");
      $finish;
    end
    if ($value$plusargs("program_us=%f", program_us))
      u_flash.program_time = program_us * 1us;
    if ($value$plusargs("erase_us=%f", erase_us))
      u_flash.erase_time = erase_us * 1us;

    count = u_flash.load(old_path);
    check(count == 1 << 24, $sformatf("old flash image %s preloaded, %0d bytes", old_path, count));
    count = load_image(image_path);
    image_end = count;
    while (image_end > 0 && image[image_end - 1] == 8'hFF)
      image_end--;
    image_pages = (image_end + PAGE - 1) / PAGE;
    check(image_end > PAGE && image_end <= FIELD_SIZE,
          $sformatf("field image %s ends at 0x%06h, %0d pages", image_path, image_end, image_pages));
    if (failed > 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    repeat (4) @(negedge clk_bus);
    arst = 0;
    repeat (8) @(negedge clk_bus);

    read_identification();
    erase_field();
    $display("erase: %0d sectors by %s", FIELD_SECTORS, now());
    protected_attempts();
    program_field();
    final_checks();
    $display("controller: %0d FLASH_STATUS polls, %0d SPI transactions, %s simulated",
             status_polls, u_flash.transactions, now());

    check(u_flash.dump(dump_path), $sformatf("flash content written to %s", dump_path));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
