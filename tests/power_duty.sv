module power_duty_dump;
  string path;

  // scopes are chosen in power_duty.vlt
  initial begin
    if ($value$plusargs("dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end
  end
endmodule

bind bpu_tb power_duty_dump u_power_duty_dump();
