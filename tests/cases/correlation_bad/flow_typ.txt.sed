/^hold /d
