  task automatic directed_cluster();
  endtask
