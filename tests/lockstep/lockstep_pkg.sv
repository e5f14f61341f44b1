package lockstep_pkg;

  int     errors;
  longint checks;
  longint unknown_checks;
  bit     counting;
  int     unknown_cycles [string];
  int     changes [string];

  // a bit is compared only where the release 1.2 unit drives 0 or 1
  task automatic compare(string name, logic [255:0] old_value, logic [255:0] new_value, longint cycle);
    bit differs;

    checks++;
    if ($isunknown(old_value) && counting) begin
      unknown_checks++;
      if (unknown_cycles.exists(name)) begin
        unknown_cycles[name]++;
      end else begin
        unknown_cycles[name] = 1;
      end
    end
    if (old_value === new_value) begin
      return;
    end

    differs = 1'b0;
    for (int i = 0; i < 256; i++) begin
      if (!$isunknown(old_value[i]) && new_value[i] !== old_value[i]) begin
        differs = 1'b1;
      end
    end
    if (!differs) begin
      return;
    end

    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d %s: release 1.2 %0h, release 1.3 %0h", cycle, name, old_value, new_value);
    end
  endtask

  task automatic note_change(string name, bit changed);
    if (!changes.exists(name)) begin
      changes[name] = 0;
    end
    changes[name] += changed;
  endtask

  task automatic finish(string unit, int unsigned seed, longint cycles, string figures);
    string unknown_list;
    string least;

    // a word that the traffic never changed was not compared in any real sense
    least = "";
    foreach (changes[name]) begin
      if (least == "" || changes[name] < changes[least]) begin
        least = name;
      end
    end
    if (least != "") begin
      figures = {figures, $sformatf(", every settings word changed, %s least (%0d times)", least, changes[least])};
      if (changes[least] == 0) begin
        $display("ERROR the traffic never changed %s", least);
        errors++;
      end
    end

    unknown_list = "";
    foreach (unknown_cycles[name]) begin
      unknown_list = {unknown_list, $sformatf(" %s:%0d", name, unknown_cycles[name])};
    end
    if (unknown_list != "") begin
      $display("lockstep %s: seed %0d, cycles with an unknown release 1.2 output after the first reset:%s",
               unit, seed, unknown_list);
    end
    if (errors == 0) begin
      $display("lockstep %s: PASS seed %0d, %0d cycles, %0d output compares (%0d with unknown bits), %s",
               unit, seed, cycles, checks, unknown_checks, figures);
      $finish;
    end else begin
      $display("lockstep %s: FAIL seed %0d, %0d mismatching compares of %0d in %0d cycles",
               unit, seed, errors, checks, cycles);
      $fatal(1);
    end
  endtask

endpackage
