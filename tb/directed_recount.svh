  task automatic directed_recount();
  endtask
