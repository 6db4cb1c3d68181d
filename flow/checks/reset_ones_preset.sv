// Every SRAM row, written flag and read register at 1 before the first clock edge

// The models have no load port, so each preset reaches its macro's arrays by an upward name.
module preset_ram_256x128;
  initial begin
    for (int row = 0; row < 256; row++) begin
      fakeram_256x128.mem[row] = '1;
    end
    fakeram_256x128.written = '1;
    fakeram_256x128.rd_out = '1;
    reset_x_tb.presets++;
  end
endmodule

module preset_ram_64x256;
  initial begin
    for (int row = 0; row < 64; row++) begin
      fakeram7_64x256.mem[row] = '1;
    end
    fakeram7_64x256.written = '1;
    fakeram7_64x256.rd_out = '1;
    reset_x_tb.presets++;
  end
endmodule

module preset_ram_64x28;
  initial begin
    for (int row = 0; row < 64; row++) begin
      fakeram7_64x28.mem[row] = '1;
    end
    fakeram7_64x28.written = '1;
    fakeram7_64x28.rd_out = '1;
    reset_x_tb.presets++;
  end
endmodule

module preset_regfile_64x64;
  initial begin
    for (int row = 0; row < 64; row++) begin
      fakeregfile_64x64.mem[row] = '1;
    end
    fakeregfile_64x64.written = '1;
    fakeregfile_64x64.rdata_out = '1;
    reset_x_tb.presets++;
  end
endmodule

bind fakeram_256x128 preset_ram_256x128 u_preset ();
bind fakeram7_64x256 preset_ram_64x256 u_preset ();
bind fakeram7_64x28 preset_ram_64x28 u_preset ();
bind fakeregfile_64x64 preset_regfile_64x64 u_preset ();
