  task automatic directed_top();
  endtask
