  task automatic directed_control();
  endtask
