// CRC-32C and CRC-16/CCITT-FALSE functions against the model's vectors, fed up to eight bytes a step
module crc_tb;

  import crc_pkg::*;

  int passed = 0;
  int failed = 0;

  initial begin
    string path;
    int file, length, code;
    logic [511:0] message;
    logic [31:0] want32, crc32;
    logic [15:0] want16, crc16;
    if (!$value$plusargs("vectors=%s", path)) path = "crc.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("crc: 0 passed, 1 failed");
      $finish;
    end
    while ($fscanf(file, "%d %h %h %h", length, message, want32, want16) == 4) begin
      int taken;
      crc32 = CRC32C_INIT;
      crc16 = CRC16_INIT;
      taken = 0;

      // uneven steps, so every byte count of the functions is used
      while (taken < length) begin
        int step;
        step = 1 + (taken + length) % 8;
        if (step > length - taken) step = length - taken;
        crc32 = crc32c_bytes(crc32, message[511 - 8 * taken -: 64], step);
        crc16 = crc16_bytes(crc16, message[511 - 8 * taken -: 64], step);
        taken += step;
      end
      if (~crc32 === want32 && crc16 === want16) passed++;
      else begin
        failed++;
        $display("FAIL length %0d: crc32c %08x want %08x, crc16 %04x want %04x", length, ~crc32, want32,
                 crc16, want16);
      end
    end
    if (passed + failed == 0) begin
      $display("FAIL no vectors read");
      failed++;
    end
    $fclose(file);

    // idle word check codes
    if (!$value$plusargs("idle=%s", path)) path = "idle.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
    end else begin
      logic [31:0] seq;
      while ($fscanf(file, "%h %h", seq, want16) == 2)
        if (idle_check(seq) === want16) passed++;
        else begin
          failed++;
          $display("FAIL idle check of %08x: %04x want %04x", seq, idle_check(seq), want16);
        end
    end
    $display("crc: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
